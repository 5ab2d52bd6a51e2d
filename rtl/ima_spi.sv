module ima_spi
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        spi_sck,
  input logic                        spi_cs_n,
  input logic                        spi_mosi,
  output logic                       spi_miso,
  output logic [NUM_LINKS-1:0]       cfg_link_en,
  output logic [NUM_LINKS-1:0][2:0]  cfg_link_group,
  output logic [MAX_GROUPS-1:0]      cfg_group_en,
  output logic [MAX_GROUPS-1:0][7:0] cfg_ima_id,
  output logic [MAX_GROUPS-1:0][2:0] cfg_min_links,
  output logic [4:0]                 cfg_utp_base,
  output logic [15:0]                cfg_watchdog,
  output logic [7:0]                 cfg_max_delay,
  output logic                       utp_if_reset,
  input logic [NUM_LINKS-1:0][31:0]  st_link,
  input logic [MAX_GROUPS-1:0][31:0] st_group,
  input logic                        mbist_done,
  input logic [11:0]                 mbist_fail,
  output logic                       cnt_rd_req,
  output logic [7:0]                 cnt_rd_addr,
  input logic                        cnt_rd_valid,
  input logic [31:0]                 cnt_rd_data,
  input logic                        cnt_ready
);

  assign spi_miso = '0;
  assign cfg_link_en = '0;
  assign cfg_link_group = '0;
  assign cfg_group_en = '0;
  assign cfg_ima_id = '0;
  assign cfg_min_links = '0;
  assign cfg_utp_base = '0;
  assign cfg_watchdog = '0;
  assign cfg_max_delay = '0;
  assign utp_if_reset = '0;
  assign cnt_rd_req = '0;
  assign cnt_rd_addr = '0;

endmodule
