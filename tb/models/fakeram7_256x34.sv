// Behavioural model of fakeram7_256x34: registered read, a write replaces the word;
// flips and stuck bits come from btb_fault_pkg
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [0:255];

  string instance_path;
  logic [33:0] read_word;

  initial begin
    instance_path = btb_fault_pkg::plain_path($sformatf("%m"));
  end

  // Blocking writes, so that a planted flip or stuck bit is seen by the read
  // of the same edge
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (btb_fault_pkg::flip_pending && btb_fault_pkg::path_matches(instance_path, btb_fault_pkg::flip_macro)) begin
      memory[btb_fault_pkg::flip_word][btb_fault_pkg::flip_bit] = ~memory[btb_fault_pkg::flip_word][btb_fault_pkg::flip_bit];
    end
    if (ce_in) begin
      read_word = memory[addr_in];
      if (btb_fault_pkg::stuck_enable && btb_fault_pkg::path_matches(instance_path, btb_fault_pkg::stuck_macro)) begin
        read_word[btb_fault_pkg::stuck_bit] = btb_fault_pkg::stuck_value;
      end
      if (we_in) begin
        memory[addr_in] = wd_in;
      end
      rd_out <= read_word;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
