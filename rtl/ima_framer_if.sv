module ima_framer_if
  import ima_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        rst_fr_req_n,
  input logic        fr_clk_sel_core,
  input logic        test_mode,
  input logic [7:0]  fr_rx_data,
  input logic [2:0]  fr_rx_link,
  input logic        fr_rx_valid,
  input logic        fr_rx_alarm,
  input logic        fr_tx_req,
  input logic [2:0]  fr_tx_link,
  output logic [7:0] fr_tx_data,
  output logic       fr_clk_out,
  output logic       rx_strobe,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic [2:0] rx_link,
  output logic       rx_alarm,
  output logic       tx_req_strobe,
  output logic [2:0] tx_req_link,
  input logic [7:0]  tx_byte
);

  assign fr_tx_data = '0;
  assign fr_clk_out = '0;
  assign rx_strobe = '0;
  assign rx_valid = '0;
  assign rx_data = '0;
  assign rx_link = '0;
  assign rx_alarm = '0;
  assign tx_req_strobe = '0;
  assign tx_req_link = '0;

endmodule
