module port_monitor (
  input logic [7:0] fr_tx_data,
  input logic [7:0] utp_rx_data,
  input logic       utp_rx_soc,
  input logic       utp_rx_clav,
  input logic       utp_tx_clav,
  input logic       spi_miso,
  input logic       tdo
);

  int    file;
  string name;

  initial begin
    if (!$value$plusargs("port_trace=%s", name)) begin
      name = "ports.txt";
    end
    file = $fopen(name, "w");
  end

  always @(fr_tx_data or utp_rx_data or utp_rx_soc or utp_rx_clav or utp_tx_clav or spi_miso or tdo) begin
    $fwrite(file, "%0t %h %h %b %b %b %b %b\n", $time, fr_tx_data, utp_rx_data, utp_rx_soc, utp_rx_clav,
            utp_tx_clav, spi_miso, tdo);
  end

  final begin
    $fclose(file);
  end

endmodule

bind ima_chip port_monitor u_port_monitor (.*);
