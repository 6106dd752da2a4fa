// Region table logic around one 256x34 macro: BIST muxes, capture flops and compare.
// The functional access is driven in the cycle before E5, and the word is
// captured at E6, cleared unless the lookup hit so that a miss predicts zero.
// BIST commands arrive registered and act at the macro on the next edge, the
// read data is compared one edge later and a fail bit set the edge after.
module btb_region_table (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_clear,

  // functional access
  input  logic        read_valid,
  input  logic [7:0]  read_index,
  input  logic        read_keep,
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [33:0] write_word,
  output logic [33:0] word,

  // BIST
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  // macro pins
  output logic        macro_ce,
  output logic        macro_we,
  output logic [7:0]  macro_addr,
  output logic [33:0] macro_wdata,
  input  logic [33:0] macro_rdata
);

  logic [33:0] read_word;
  logic        check_read;
  logic        expect_read;
  logic        mismatch;

  // BIST muxes at the macro pins
  assign macro_ce    = bist_en ? bist_ce : (read_valid | write_valid);
  assign macro_we    = bist_en ? bist_we : write_valid;
  assign macro_addr  = bist_en ? bist_addr : (write_valid ? write_index : read_index);
  assign macro_wdata = bist_en ? {34{bist_wdata}} : write_word;

  // Every rd_out bit drives one gate, which feeds the capture flop and the
  // BIST compare. The capture flops stay zero in a march because they drive
  // predN_target directly.
  assign read_word = macro_rdata & {34{read_keep | check_read}};

  always_ff @(posedge clk) begin
    if (core_clear) begin
      word <= '0;
    end else begin
      word <= read_word & {34{~check_read}};
    end
  end

  // Compare
  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_read <= 1'b0;
      mismatch   <= 1'b0;
    end else begin
      check_read <= bist_check;
      mismatch   <= check_read & (read_word != {34{expect_read}});
    end
    expect_read <= bist_expect;
  end

  always_ff @(posedge clk) begin
    if (core_rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
