// Pin multiplexers, capture flops and BIST check of one bank macro
//
// Every macro input is driven by exactly one multiplexer, which picks the
// registered BIST command over the functional launch flops while bist_en is
// set. The 256 capture flops sit right after the macro outputs and are clocked
// only in the cycle after a read of this macro, and fresh marks the cycle in
// which they hold the access being compared. A BIST read carries its check
// and expected value along, and any captured bit that differs sets the sticky
// fail bit one edge after capture.
module btb_bank_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         ce_next,
  input  logic         we_next,
  input  logic [5:0]   addr_next,
  input  logic [255:0] write_data,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] ram_rdata,

  output logic [255:0] capture,
  output logic         fresh,
  output logic         fail
);

  logic       ce_q;
  logic       we_q;
  logic [5:0] addr_q;

  logic       bist_en_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [5:0] bist_addr_q;
  logic       bist_wdata_q;
  logic       bist_clear_q;
  logic [2:0] check_q;
  logic [2:0] expect_q;

  logic       capture_en;
  logic       capture_clk;
  logic       mismatch;

  // Functional launch flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  // BIST command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_clear_q <= 1'b0;
      check_q <= 3'b000;
    end else begin
      bist_en_q <= bist_en;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_clear_q <= bist_clear;
      check_q <= {check_q[1:0], bist_check};
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    expect_q <= {expect_q[1:0], bist_expect};
  end

  // Macro pins
  assign ram_ce = bist_en_q ? bist_ce_q : ce_q;
  assign ram_we = bist_en_q ? bist_we_q : we_q;
  assign ram_addr = bist_en_q ? bist_addr_q : addr_q;
  assign ram_wdata = bist_en_q ? {256{bist_wdata_q}} : write_data;

  // Capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
    end else if (bist_en_q) begin
      capture_en <= bist_ce_q & ~bist_we_q;
    end else begin
      capture_en <= ce_q & ~we_q;
    end
  end

  btb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_en),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= ram_rdata;
  end

  // Set in the cycle after a capture, it picks this macro's half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= capture_en;
    end
  end

  // BIST check
  assign mismatch = check_q[2] & (|(capture ^ {256{expect_q[2]}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear_q) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
