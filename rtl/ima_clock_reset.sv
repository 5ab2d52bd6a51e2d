module ima_clock_reset (
  input  logic clk,
  input  logic utp_clk_pad,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_hold,
  input  logic bist_clk_sel,
  input  logic utp_if_reset,
  output logic utp_clk,
  output logic fr_clk_sel_core,
  output logic rst_func_n,
  output logic rst_mbist_n,
  output logic rst_utpc_n,
  output logic rst_utp_n,
  output logic rst_fr_req_n
);

  logic hold_request;
  logic interface_request;
  logic func_source_n;
  logic utopia_source_n;

  // test mode masks the register-driven reset sources, because they toggle in shift
  assign hold_request = bist_hold & ~test_mode;
  assign interface_request = utp_if_reset & ~test_mode;
  assign func_source_n = rst_n & ~hold_request;
  assign utopia_source_n = func_source_n & ~interface_request;
  assign rst_fr_req_n = func_source_n;

  // clock selects
  assign fr_clk_sel_core = test_mode | bist_clk_sel;

  ima_clock_mux u_utp_clk_mux (
    .clk0    (utp_clk_pad),
    .clk1    (clk),
    .sel     (fr_clk_sel_core),
    .clk_out (utp_clk)
  );

  // reset synchronizers
  ima_reset_sync u_rst_mbist_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_mbist_n)
  );

  ima_reset_sync u_rst_func_sync (
    .clk       (clk),
    .rst_n_in  (func_source_n),
    .test_mode (test_mode),
    .rst_n_out (rst_func_n)
  );

  ima_reset_sync u_rst_utpc_sync (
    .clk       (clk),
    .rst_n_in  (utopia_source_n),
    .test_mode (test_mode),
    .rst_n_out (rst_utpc_n)
  );

  ima_reset_sync u_rst_utp_sync (
    .clk       (utp_clk),
    .rst_n_in  (utopia_source_n),
    .test_mode (test_mode),
    .rst_n_out (rst_utp_n)
  );

  // the bist constraints give port paths two cycles because these resets hold whenever bist moves the clocks
  property bist_holds_functional_domains;
    @(posedge clk) disable iff (test_mode) bist_clk_sel |-> (bist_hold && !rst_func_n && !rst_utpc_n && !rst_utp_n && !rst_fr_req_n);
  endproperty

  assert property (bist_holds_functional_domains);

endmodule
