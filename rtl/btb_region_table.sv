// Region table logic around one 256x34 macro: BIST muxes, capture flops and compare.
// The functional access is driven in the cycle before E5, and the word is
// captured at E6 and shown only when the lookup hit, so that a miss predicts
// zero. BIST commands arrive registered and act at the macro on the next edge,
// the read data is captured one edge later, compared the edge after, and a
// fail bit set the edge after that.
module btb_region_table (
  input  logic        clk,
  input  logic        core_rst,

  // functional access
  input  logic        read_valid,
  input  logic [7:0]  read_index,
  input  logic        read_keep,
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [33:0] write_word,
  output logic [33:0] word,
  output logic        word_good,
  output logic        word_error,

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

  logic [33:0] captured;
  logic        keep;
  logic        check_read;
  logic        expect_read;
  logic        check_captured;
  logic        expect_captured;
  logic        captured_odd;
  logic        mismatch;

  // BIST muxes at the macro pins
  // The functional index is kept as a net of its own, so that synthesis
  // leaves the BIST mux as one stage at the macro pins and does not fold the
  // enable into the read and write select behind it.
  (* keep *) logic [7:0] index;

  assign index       = write_valid ? write_index : read_index;
  assign macro_ce    = bist_en ? bist_ce : (read_valid | write_valid);
  assign macro_we    = bist_en ? bist_we : write_valid;
  assign macro_addr  = bist_en ? bist_addr : index;
  assign macro_wdata = bist_en ? {34{bist_wdata}} : write_word;

  // Capture flops
  // Each rd_out bit drives its capture flop alone. The word is shown only
  // after a lookup hit and never during a march, because it drives
  // predN_target directly.
  always_ff @(posedge clk) begin
    captured <= macro_rdata;
  end

  // keep clears at e+1 with the prediction registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      keep <= 1'b0;
    end else begin
      keep <= read_keep & ~check_read;
    end
  end

  assign captured_odd = ^captured;
  assign word         = captured & {34{keep}};
  assign word_good    = keep & captured[33] & ~captured_odd;
  assign word_error   = keep & captured_odd;

  // Compare
  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_read     <= 1'b0;
      check_captured <= 1'b0;
      mismatch       <= 1'b0;
    end else begin
      check_read     <= bist_check;
      check_captured <= check_read;
      mismatch       <= check_captured & (captured != {34{expect_captured}});
    end
    expect_read     <= bist_expect;
    expect_captured <= expect_read;
  end

  always_ff @(posedge clk) begin
    if (core_rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
