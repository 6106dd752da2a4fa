// March C- sequencer for one group of macros, also used by the zeroing sweep.
// The sequencer walks six elements (up w0, up r0 w1, up r1 w0, down r0 w1,
// down r1 w0, up r0) with one operation a cycle and registers each command
// one edge after the state that describes it. Between marches it passes the
// sweep's zero writes through the same command registers.
module btb_mbist_march #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  stop,
  input  logic                  start,
  input  logic                  sweep_write,
  input  logic [ADDR_WIDTH-1:0] sweep_address,
  output logic                  bist_en,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic                  bist_wdata,
  output logic                  bist_check,
  output logic                  bist_expect,
  output logic                  bist_clear,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  last
);

  localparam logic [ADDR_WIDTH-1:0] TOP_ADDRESS = '1;

  logic                  running;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_WIDTH-1:0] address;

  logic                  descending;
  logic                  single;
  logic                  reading;
  logic                  word_done;
  logic                  element_done;
  logic [ADDR_WIDTH-1:0] end_address;
  logic                  next_descending;

  // element decode
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single = (element == 3'd0) || (element == 3'd5);
  assign reading = (element != 3'd0) && !second;
  assign word_done = single || second;
  assign end_address = descending ? '0 : TOP_ADDRESS;
  assign element_done = word_done && (address == end_address);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // march state
  always_ff @(posedge clk) begin
    if (stop) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      second <= !single && !second;
      if (element_done) begin
        element <= element + 3'd1;
        address <= next_descending ? TOP_ADDRESS : '0;
        if (element == 3'd5) begin
          running <= 1'b0;
        end
      end else if (word_done) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    if (running && !stop) begin
      bist_en <= 1'b1;
      bist_ce <= 1'b1;
      bist_we <= !reading;
      bist_wdata <= !reading && element[0];
      bist_check <= reading;
      bist_expect <= reading && !element[0];
      bist_addr <= address;
      last <= element_done && (element == 3'd5);
    end else begin
      bist_en <= sweep_write;
      bist_ce <= sweep_write;
      bist_we <= sweep_write;
      bist_wdata <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_addr <= sweep_address;
      last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bist_clear <= start;
  end

endmodule
