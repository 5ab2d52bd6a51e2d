module ima_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  // raw reset in test mode, through one cell so the reset net cannot glitch
  (* keep *)
  sg13g2_mux2_2 u_bypass (
    .A0 (release_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
