// A btb_bank netlist with a cell that is in no library (NAND9x1_ASAP7_75t_R).
// scripts/check_views.tcl must refuse to link it (tests/cases/views_bad.sh).
module btb_bank (clk, rst_n, evt_valid);
  input clk;
  input rst_n;
  output evt_valid;
  wire n1;

  DFFHQNx1_ASAP7_75t_R u_state (.CLK(clk), .D(rst_n), .QN(n1));
  NAND9x1_ASAP7_75t_R u_unknown (.A(n1), .B(rst_n), .Y(evt_valid));
endmodule
