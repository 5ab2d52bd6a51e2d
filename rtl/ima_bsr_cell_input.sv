module ima_bsr_cell_input (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic extest,
  input  logic data_in,
  input  logic scan_in,
  output logic scan_out,
  output logic data_out
);

  logic hold;

  always_ff @(posedge tck) begin
    if (capture) begin
      scan_out <= data_in;
    end else if (shift) begin
      scan_out <= scan_in;
    end
  end

  // the core sees the update stage in extest, so board values never reach it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      hold <= 1'b0;
    end else if (update) begin
      hold <= scan_out;
    end
  end

  assign data_out = extest ? hold : data_in;

endmodule
