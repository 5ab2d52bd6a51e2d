module ima_bsr_cell_observe (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic data_in,
  input  logic scan_in,
  output logic scan_out
);

  always_ff @(posedge tck) begin
    if (capture) begin
      scan_out <= data_in;
    end else if (shift) begin
      scan_out <= scan_in;
    end
  end

endmodule
