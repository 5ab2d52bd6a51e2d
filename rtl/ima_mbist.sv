module ima_mbist
  import ima_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             mbist_run_tck,
  output logic [MB_W-1:0] mbist_bus,
  input logic [11:0]      fail_in,
  output logic            bist_hold,
  output logic            bist_clk_sel,
  output logic            done,
  output logic [11:0]     fail
);

  assign mbist_bus = '0;
  assign bist_hold = '0;
  assign bist_clk_sel = '0;
  assign done = '0;
  assign fail = '0;

endmodule
