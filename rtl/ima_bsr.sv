module ima_bsr (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tdi,
  output logic       tdo,
  input  logic       capture,
  input  logic       shift,
  input  logic       update,
  input  logic       extest,

  input  logic [7:0] fr_rx_data,
  input  logic [2:0] fr_rx_link,
  input  logic       fr_rx_valid,
  input  logic       fr_rx_alarm,
  input  logic       fr_tx_req,
  input  logic [2:0] fr_tx_link,
  input  logic [7:0] fr_tx_data_core,
  output logic [7:0] fr_tx_data_pad,
  input  logic       fr_clk_core,
  output logic       fr_clk_pad,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       spi_miso_core,
  output logic       spi_miso_pad,

  input  logic [7:0] utp_rx_data_core,
  output logic [7:0] utp_rx_data_pad,
  input  logic       utp_rx_data_oe_core,
  output logic [7:0] utp_rx_data_oe_pad,
  input  logic       utp_rx_soc_core,
  output logic       utp_rx_soc_pad,
  input  logic       utp_rx_soc_oe_core,
  output logic       utp_rx_soc_oe_pad,
  input  logic       utp_rx_clav_core,
  output logic       utp_rx_clav_pad,
  input  logic       utp_rx_clav_oe_core,
  output logic       utp_rx_clav_oe_pad,
  input  logic       utp_rx_enb_n,
  input  logic [4:0] utp_rx_addr,
  input  logic       utp_clk,
  input  logic [7:0] utp_tx_data,
  input  logic       utp_tx_soc,
  input  logic       utp_tx_enb_n,
  input  logic [4:0] utp_tx_addr,
  input  logic       utp_tx_clav_core,
  output logic       utp_tx_clav_pad,
  input  logic       utp_tx_clav_oe_core,
  output logic       utp_tx_clav_oe_pad,

  input  logic       clk,
  input  logic       rst_n,

  output logic [7:0] fr_rx_data_core,
  output logic [2:0] fr_rx_link_core,
  output logic       fr_rx_valid_core,
  output logic       fr_rx_alarm_core,
  output logic       fr_tx_req_core,
  output logic [2:0] fr_tx_link_core,
  output logic       spi_sck_core,
  output logic       spi_cs_n_core,
  output logic       spi_mosi_core,
  output logic [4:0] utp_tx_addr_core,
  output logic       utp_tx_enb_n_core,
  output logic       utp_tx_soc_core,
  output logic [7:0] utp_tx_data_core,
  output logic [4:0] utp_rx_addr_core,
  output logic       utp_rx_enb_n_core,
  output logic       rst_n_core
);

  logic [76:0] chain;

  assign chain[76] = tdi;
  assign tdo = chain[0];

  // cells from tdo (position 0) to tdi, clock inputs observed only
  ima_bsr_cell_input u_fr_rx_data_7 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[7]), .scan_in(chain[1]), .scan_out(chain[0]), .data_out(fr_rx_data_core[7]));
  ima_bsr_cell_input u_fr_rx_data_6 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[6]), .scan_in(chain[2]), .scan_out(chain[1]), .data_out(fr_rx_data_core[6]));
  ima_bsr_cell_input u_fr_rx_data_5 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[5]), .scan_in(chain[3]), .scan_out(chain[2]), .data_out(fr_rx_data_core[5]));
  ima_bsr_cell_input u_fr_rx_data_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[4]), .scan_in(chain[4]), .scan_out(chain[3]), .data_out(fr_rx_data_core[4]));
  ima_bsr_cell_input u_fr_rx_data_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[3]), .scan_in(chain[5]), .scan_out(chain[4]), .data_out(fr_rx_data_core[3]));
  ima_bsr_cell_input u_fr_rx_data_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[2]), .scan_in(chain[6]), .scan_out(chain[5]), .data_out(fr_rx_data_core[2]));
  ima_bsr_cell_input u_fr_rx_data_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[1]), .scan_in(chain[7]), .scan_out(chain[6]), .data_out(fr_rx_data_core[1]));
  ima_bsr_cell_input u_fr_rx_data_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_data[0]), .scan_in(chain[8]), .scan_out(chain[7]), .data_out(fr_rx_data_core[0]));
  ima_bsr_cell_input u_fr_rx_link_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_link[2]), .scan_in(chain[9]), .scan_out(chain[8]), .data_out(fr_rx_link_core[2]));
  ima_bsr_cell_input u_fr_rx_link_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_link[1]), .scan_in(chain[10]), .scan_out(chain[9]), .data_out(fr_rx_link_core[1]));
  ima_bsr_cell_input u_fr_rx_link_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_link[0]), .scan_in(chain[11]), .scan_out(chain[10]), .data_out(fr_rx_link_core[0]));
  ima_bsr_cell_input u_fr_rx_valid (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_valid), .scan_in(chain[12]), .scan_out(chain[11]), .data_out(fr_rx_valid_core));
  ima_bsr_cell_input u_fr_rx_alarm (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_rx_alarm), .scan_in(chain[13]), .scan_out(chain[12]), .data_out(fr_rx_alarm_core));
  ima_bsr_cell_output u_fr_clk (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_clk_core), .scan_in(chain[14]), .scan_out(chain[13]), .data_out(fr_clk_pad));
  ima_bsr_cell_input u_fr_tx_req (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_req), .scan_in(chain[15]), .scan_out(chain[14]), .data_out(fr_tx_req_core));
  ima_bsr_cell_input u_fr_tx_link_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_link[2]), .scan_in(chain[16]), .scan_out(chain[15]), .data_out(fr_tx_link_core[2]));
  ima_bsr_cell_input u_fr_tx_link_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_link[1]), .scan_in(chain[17]), .scan_out(chain[16]), .data_out(fr_tx_link_core[1]));
  ima_bsr_cell_input u_fr_tx_link_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_link[0]), .scan_in(chain[18]), .scan_out(chain[17]), .data_out(fr_tx_link_core[0]));
  ima_bsr_cell_output u_fr_tx_data_7 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[7]), .scan_in(chain[19]), .scan_out(chain[18]), .data_out(fr_tx_data_pad[7]));
  ima_bsr_cell_output u_fr_tx_data_6 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[6]), .scan_in(chain[20]), .scan_out(chain[19]), .data_out(fr_tx_data_pad[6]));
  ima_bsr_cell_output u_fr_tx_data_5 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[5]), .scan_in(chain[21]), .scan_out(chain[20]), .data_out(fr_tx_data_pad[5]));
  ima_bsr_cell_output u_fr_tx_data_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[4]), .scan_in(chain[22]), .scan_out(chain[21]), .data_out(fr_tx_data_pad[4]));
  ima_bsr_cell_output u_fr_tx_data_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[3]), .scan_in(chain[23]), .scan_out(chain[22]), .data_out(fr_tx_data_pad[3]));
  ima_bsr_cell_output u_fr_tx_data_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[2]), .scan_in(chain[24]), .scan_out(chain[23]), .data_out(fr_tx_data_pad[2]));
  ima_bsr_cell_output u_fr_tx_data_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[1]), .scan_in(chain[25]), .scan_out(chain[24]), .data_out(fr_tx_data_pad[1]));
  ima_bsr_cell_output u_fr_tx_data_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(fr_tx_data_core[0]), .scan_in(chain[26]), .scan_out(chain[25]), .data_out(fr_tx_data_pad[0]));
  ima_bsr_cell_input u_spi_sck (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(spi_sck), .scan_in(chain[27]), .scan_out(chain[26]), .data_out(spi_sck_core));
  ima_bsr_cell_input u_spi_cs_n (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(spi_cs_n), .scan_in(chain[28]), .scan_out(chain[27]), .data_out(spi_cs_n_core));
  ima_bsr_cell_input u_spi_mosi (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(spi_mosi), .scan_in(chain[29]), .scan_out(chain[28]), .data_out(spi_mosi_core));
  ima_bsr_cell_output u_spi_miso (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(spi_miso_core), .scan_in(chain[30]), .scan_out(chain[29]), .data_out(spi_miso_pad));
  ima_bsr_cell_output u_utp_tx_clav_oe (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_clav_oe_core), .scan_in(chain[31]), .scan_out(chain[30]), .data_out(utp_tx_clav_oe_pad));
  ima_bsr_cell_output u_utp_tx_clav (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_clav_core), .scan_in(chain[32]), .scan_out(chain[31]), .data_out(utp_tx_clav_pad));
  ima_bsr_cell_input u_utp_tx_addr_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_addr[0]), .scan_in(chain[33]), .scan_out(chain[32]), .data_out(utp_tx_addr_core[0]));
  ima_bsr_cell_input u_utp_tx_addr_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_addr[1]), .scan_in(chain[34]), .scan_out(chain[33]), .data_out(utp_tx_addr_core[1]));
  ima_bsr_cell_input u_utp_tx_addr_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_addr[2]), .scan_in(chain[35]), .scan_out(chain[34]), .data_out(utp_tx_addr_core[2]));
  ima_bsr_cell_input u_utp_tx_addr_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_addr[3]), .scan_in(chain[36]), .scan_out(chain[35]), .data_out(utp_tx_addr_core[3]));
  ima_bsr_cell_input u_utp_tx_addr_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_addr[4]), .scan_in(chain[37]), .scan_out(chain[36]), .data_out(utp_tx_addr_core[4]));
  ima_bsr_cell_input u_utp_tx_enb_n (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_enb_n), .scan_in(chain[38]), .scan_out(chain[37]), .data_out(utp_tx_enb_n_core));
  ima_bsr_cell_input u_utp_tx_soc (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_soc), .scan_in(chain[39]), .scan_out(chain[38]), .data_out(utp_tx_soc_core));
  ima_bsr_cell_input u_utp_tx_data_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[0]), .scan_in(chain[40]), .scan_out(chain[39]), .data_out(utp_tx_data_core[0]));
  ima_bsr_cell_input u_utp_tx_data_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[1]), .scan_in(chain[41]), .scan_out(chain[40]), .data_out(utp_tx_data_core[1]));
  ima_bsr_cell_input u_utp_tx_data_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[2]), .scan_in(chain[42]), .scan_out(chain[41]), .data_out(utp_tx_data_core[2]));
  ima_bsr_cell_input u_utp_tx_data_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[3]), .scan_in(chain[43]), .scan_out(chain[42]), .data_out(utp_tx_data_core[3]));
  ima_bsr_cell_input u_utp_tx_data_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[4]), .scan_in(chain[44]), .scan_out(chain[43]), .data_out(utp_tx_data_core[4]));
  ima_bsr_cell_input u_utp_tx_data_5 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[5]), .scan_in(chain[45]), .scan_out(chain[44]), .data_out(utp_tx_data_core[5]));
  ima_bsr_cell_input u_utp_tx_data_6 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[6]), .scan_in(chain[46]), .scan_out(chain[45]), .data_out(utp_tx_data_core[6]));
  ima_bsr_cell_input u_utp_tx_data_7 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_tx_data[7]), .scan_in(chain[47]), .scan_out(chain[46]), .data_out(utp_tx_data_core[7]));
  ima_bsr_cell_observe u_utp_clk (.tck(tck), .capture(capture), .shift(shift), .data_in(utp_clk), .scan_in(chain[48]), .scan_out(chain[47]));
  ima_bsr_cell_input u_utp_rx_addr_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_addr[0]), .scan_in(chain[49]), .scan_out(chain[48]), .data_out(utp_rx_addr_core[0]));
  ima_bsr_cell_input u_utp_rx_addr_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_addr[1]), .scan_in(chain[50]), .scan_out(chain[49]), .data_out(utp_rx_addr_core[1]));
  ima_bsr_cell_input u_utp_rx_addr_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_addr[2]), .scan_in(chain[51]), .scan_out(chain[50]), .data_out(utp_rx_addr_core[2]));
  ima_bsr_cell_input u_utp_rx_addr_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_addr[3]), .scan_in(chain[52]), .scan_out(chain[51]), .data_out(utp_rx_addr_core[3]));
  ima_bsr_cell_input u_utp_rx_addr_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_addr[4]), .scan_in(chain[53]), .scan_out(chain[52]), .data_out(utp_rx_addr_core[4]));
  ima_bsr_cell_input u_utp_rx_enb_n (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_enb_n), .scan_in(chain[54]), .scan_out(chain[53]), .data_out(utp_rx_enb_n_core));
  ima_bsr_cell_output u_utp_rx_clav_oe (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_clav_oe_core), .scan_in(chain[55]), .scan_out(chain[54]), .data_out(utp_rx_clav_oe_pad));
  ima_bsr_cell_output u_utp_rx_clav (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_clav_core), .scan_in(chain[56]), .scan_out(chain[55]), .data_out(utp_rx_clav_pad));
  ima_bsr_cell_output u_utp_rx_soc_oe (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_soc_oe_core), .scan_in(chain[57]), .scan_out(chain[56]), .data_out(utp_rx_soc_oe_pad));
  ima_bsr_cell_output u_utp_rx_soc (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_soc_core), .scan_in(chain[58]), .scan_out(chain[57]), .data_out(utp_rx_soc_pad));
  ima_bsr_cell_output u_utp_rx_data_oe_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[59]), .scan_out(chain[58]), .data_out(utp_rx_data_oe_pad[0]));
  ima_bsr_cell_output u_utp_rx_data_0 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[0]), .scan_in(chain[60]), .scan_out(chain[59]), .data_out(utp_rx_data_pad[0]));
  ima_bsr_cell_output u_utp_rx_data_oe_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[61]), .scan_out(chain[60]), .data_out(utp_rx_data_oe_pad[1]));
  ima_bsr_cell_output u_utp_rx_data_1 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[1]), .scan_in(chain[62]), .scan_out(chain[61]), .data_out(utp_rx_data_pad[1]));
  ima_bsr_cell_output u_utp_rx_data_oe_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[63]), .scan_out(chain[62]), .data_out(utp_rx_data_oe_pad[2]));
  ima_bsr_cell_output u_utp_rx_data_2 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[2]), .scan_in(chain[64]), .scan_out(chain[63]), .data_out(utp_rx_data_pad[2]));
  ima_bsr_cell_output u_utp_rx_data_oe_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[65]), .scan_out(chain[64]), .data_out(utp_rx_data_oe_pad[3]));
  ima_bsr_cell_output u_utp_rx_data_3 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[3]), .scan_in(chain[66]), .scan_out(chain[65]), .data_out(utp_rx_data_pad[3]));
  ima_bsr_cell_output u_utp_rx_data_oe_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[67]), .scan_out(chain[66]), .data_out(utp_rx_data_oe_pad[4]));
  ima_bsr_cell_output u_utp_rx_data_4 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[4]), .scan_in(chain[68]), .scan_out(chain[67]), .data_out(utp_rx_data_pad[4]));
  ima_bsr_cell_output u_utp_rx_data_oe_5 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[69]), .scan_out(chain[68]), .data_out(utp_rx_data_oe_pad[5]));
  ima_bsr_cell_output u_utp_rx_data_5 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[5]), .scan_in(chain[70]), .scan_out(chain[69]), .data_out(utp_rx_data_pad[5]));
  ima_bsr_cell_output u_utp_rx_data_oe_6 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[71]), .scan_out(chain[70]), .data_out(utp_rx_data_oe_pad[6]));
  ima_bsr_cell_output u_utp_rx_data_6 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[6]), .scan_in(chain[72]), .scan_out(chain[71]), .data_out(utp_rx_data_pad[6]));
  ima_bsr_cell_output u_utp_rx_data_oe_7 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_oe_core), .scan_in(chain[73]), .scan_out(chain[72]), .data_out(utp_rx_data_oe_pad[7]));
  ima_bsr_cell_output u_utp_rx_data_7 (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(utp_rx_data_core[7]), .scan_in(chain[74]), .scan_out(chain[73]), .data_out(utp_rx_data_pad[7]));
  ima_bsr_cell_input u_rst_n (.tck(tck), .trst_n(trst_n), .capture(capture), .shift(shift), .update(update), .extest(extest), .data_in(rst_n), .scan_in(chain[75]), .scan_out(chain[74]), .data_out(rst_n_core));
  ima_bsr_cell_observe u_clk (.tck(tck), .capture(capture), .shift(shift), .data_in(clk), .scan_in(chain[76]), .scan_out(chain[75]));

endmodule
