module ima_utopia_rx
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                  utp_clk,
  input logic                  rst_utp_n,
  input logic [4:0]            cfg_utp_base,
  input logic [MAX_GROUPS-1:0] cfg_group_en,
  output logic [7:0]           utp_rx_data,
  output logic                 utp_rx_soc,
  output logic                 utp_rx_data_oe,
  output logic                 utp_rx_clav,
  output logic                 utp_rx_clav_oe,
  input logic                  utp_rx_enb_n,
  input logic [4:0]            utp_rx_addr,
  input logic [MAX_GROUPS-1:0] rcb_avail,
  output logic                 rcb_rd,
  output logic [2:0]           rcb_group,
  output logic [3:0]           rcb_word,
  input logic [31:0]           rcb_data,
  output logic                 rcb_done
);

  assign utp_rx_data = '0;
  assign utp_rx_soc = '0;
  assign utp_rx_data_oe = '0;
  assign utp_rx_clav = '0;
  assign utp_rx_clav_oe = '0;
  assign rcb_rd = '0;
  assign rcb_group = '0;
  assign rcb_word = '0;
  assign rcb_done = '0;

endmodule
