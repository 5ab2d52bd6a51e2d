module ima_chip #(
  parameter int NUM_GROUPS = 2
) (
  input  wire [7:0] fr_rx_data,
  input  wire [2:0] fr_rx_link,
  input  wire       fr_rx_valid,
  input  wire       fr_rx_alarm,
  input  wire       fr_tx_req,
  input  wire [2:0] fr_tx_link,
  output wire [7:0] fr_tx_data,
  output wire       fr_clk,

  output wire [7:0] utp_rx_data,
  output wire       utp_rx_soc,
  output wire       utp_rx_clav,
  input  wire       utp_rx_enb_n,
  input  wire [4:0] utp_rx_addr,
  input  wire       utp_clk,
  input  wire [7:0] utp_tx_data,
  input  wire       utp_tx_soc,
  input  wire       utp_tx_enb_n,
  input  wire [4:0] utp_tx_addr,
  output wire       utp_tx_clav,

  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,

  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en
);

  // pad side of the inputs
  logic [7:0]  fr_rx_data_in;
  logic [2:0]  fr_rx_link_in;
  logic        fr_rx_valid_in;
  logic        fr_rx_alarm_in;
  logic        fr_tx_req_in;
  logic [2:0]  fr_tx_link_in;
  logic        utp_rx_enb_n_in;
  logic [4:0]  utp_rx_addr_in;
  logic        utp_clk_in;
  logic [7:0]  utp_tx_data_in;
  logic [7:0]  scan_in;
  logic        utp_tx_soc_in;
  logic        utp_tx_enb_n_in;
  logic [4:0]  utp_tx_addr_in;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        tck_in;
  logic        tms_in;
  logic        tdi_in;
  logic        trst_n_in;
  logic        clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [7:0]  fr_rx_data_sys;
  logic [2:0]  fr_rx_link_sys;
  logic        fr_rx_valid_sys;
  logic        fr_rx_alarm_sys;
  logic        fr_tx_req_sys;
  logic [2:0]  fr_tx_link_sys;
  logic        spi_sck_sys;
  logic        spi_cs_n_sys;
  logic        spi_mosi_sys;
  logic [4:0]  utp_tx_addr_sys;
  logic        utp_tx_enb_n_sys;
  logic        utp_tx_soc_sys;
  logic [7:0]  utp_tx_data_sys;
  logic [4:0]  utp_rx_addr_sys;
  logic        utp_rx_enb_n_sys;
  logic        rst_n_sys;

  // core side of the outputs
  logic [7:0]  fr_tx_data_core;
  logic        fr_clk_core;
  logic        spi_miso_core;
  logic [7:0]  utp_rx_data_func;
  logic        utp_rx_data_oe_func;
  logic [7:0]  utp_rx_data_core;
  logic        utp_rx_data_oe_core;
  logic        utp_rx_soc_core;
  logic        utp_rx_clav_core;
  logic        utp_rx_clav_oe_core;
  logic        utp_tx_clav_core;
  logic        utp_tx_clav_oe_core;
  logic [7:0]  scan_out;

  // pad side of the outputs
  logic [7:0]  fr_tx_data_pad;
  logic        fr_clk_pad;
  logic        spi_miso_pad;
  logic [7:0]  utp_rx_data_pad;
  logic [7:0]  utp_rx_data_oe_pad;
  logic        utp_rx_soc_pad;
  logic        utp_rx_soc_oe_pad;
  logic        utp_rx_clav_pad;
  logic        utp_rx_clav_oe_pad;
  logic        utp_tx_clav_pad;
  logic        utp_tx_clav_oe_pad;
  logic        tdo_core;
  logic        tdo_en;

  // clocks, resets and test control
  logic        utp_clk_core;
  logic        fr_clk_sel_core;
  logic        rst_func_n;
  logic        rst_mbist_n;
  logic        rst_utpc_n;
  logic        rst_utp_n;
  logic        rst_fr_req_n;
  logic        utp_if_reset;
  logic        bist_hold;
  logic        bist_clk_sel;
  logic        mbist_run_tck;
  logic        mbist_done;
  logic [11:0] mbist_fail;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        extest;
  logic        bsr_tdo;

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_0 (.pad(fr_rx_data[0]), .p2c(fr_rx_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_1 (.pad(fr_rx_data[1]), .p2c(fr_rx_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_2 (.pad(fr_rx_data[2]), .p2c(fr_rx_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_3 (.pad(fr_rx_data[3]), .p2c(fr_rx_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_4 (.pad(fr_rx_data[4]), .p2c(fr_rx_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_5 (.pad(fr_rx_data[5]), .p2c(fr_rx_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_6 (.pad(fr_rx_data[6]), .p2c(fr_rx_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_data_7 (.pad(fr_rx_data[7]), .p2c(fr_rx_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_link_0 (.pad(fr_rx_link[0]), .p2c(fr_rx_link_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_link_1 (.pad(fr_rx_link[1]), .p2c(fr_rx_link_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_link_2 (.pad(fr_rx_link[2]), .p2c(fr_rx_link_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_valid (.pad(fr_rx_valid), .p2c(fr_rx_valid_in));
  (* keep *) sg13g2_IOPadIn u_pad_fr_rx_alarm (.pad(fr_rx_alarm), .p2c(fr_rx_alarm_in));
  (* keep *) sg13g2_IOPadIn u_pad_fr_tx_req (.pad(fr_tx_req), .p2c(fr_tx_req_in));
  (* keep *) sg13g2_IOPadIn u_pad_fr_tx_link_0 (.pad(fr_tx_link[0]), .p2c(fr_tx_link_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_tx_link_1 (.pad(fr_tx_link[1]), .p2c(fr_tx_link_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fr_tx_link_2 (.pad(fr_tx_link[2]), .p2c(fr_tx_link_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_enb_n (.pad(utp_rx_enb_n), .p2c(utp_rx_enb_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_addr_0 (.pad(utp_rx_addr[0]), .p2c(utp_rx_addr_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_addr_1 (.pad(utp_rx_addr[1]), .p2c(utp_rx_addr_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_addr_2 (.pad(utp_rx_addr[2]), .p2c(utp_rx_addr_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_addr_3 (.pad(utp_rx_addr[3]), .p2c(utp_rx_addr_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_rx_addr_4 (.pad(utp_rx_addr[4]), .p2c(utp_rx_addr_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_clk (.pad(utp_clk), .p2c(utp_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_0 (.pad(utp_tx_data[0]), .p2c(utp_tx_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_1 (.pad(utp_tx_data[1]), .p2c(utp_tx_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_2 (.pad(utp_tx_data[2]), .p2c(utp_tx_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_3 (.pad(utp_tx_data[3]), .p2c(utp_tx_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_4 (.pad(utp_tx_data[4]), .p2c(utp_tx_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_5 (.pad(utp_tx_data[5]), .p2c(utp_tx_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_6 (.pad(utp_tx_data[6]), .p2c(utp_tx_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_data_7 (.pad(utp_tx_data[7]), .p2c(utp_tx_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_soc (.pad(utp_tx_soc), .p2c(utp_tx_soc_in));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_enb_n (.pad(utp_tx_enb_n), .p2c(utp_tx_enb_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_addr_0 (.pad(utp_tx_addr[0]), .p2c(utp_tx_addr_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_addr_1 (.pad(utp_tx_addr[1]), .p2c(utp_tx_addr_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_addr_2 (.pad(utp_tx_addr[2]), .p2c(utp_tx_addr_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_addr_3 (.pad(utp_tx_addr[3]), .p2c(utp_tx_addr_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_utp_tx_addr_4 (.pad(utp_tx_addr[4]), .p2c(utp_tx_addr_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_in));
  (* keep *) sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_in));
  (* keep *) sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_in));
  (* keep *) sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_0 (.pad(fr_tx_data[0]), .c2p(fr_tx_data_pad[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_1 (.pad(fr_tx_data[1]), .c2p(fr_tx_data_pad[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_2 (.pad(fr_tx_data[2]), .c2p(fr_tx_data_pad[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_3 (.pad(fr_tx_data[3]), .c2p(fr_tx_data_pad[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_4 (.pad(fr_tx_data[4]), .c2p(fr_tx_data_pad[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_5 (.pad(fr_tx_data[5]), .c2p(fr_tx_data_pad[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_6 (.pad(fr_tx_data[6]), .c2p(fr_tx_data_pad[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_tx_data_7 (.pad(fr_tx_data[7]), .c2p(fr_tx_data_pad[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_fr_clk (.pad(fr_clk), .c2p(fr_clk_pad));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_pad));

  // tri-state output pads
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_0 (.pad(utp_rx_data[0]), .c2p(utp_rx_data_pad[0]), .c2p_en(utp_rx_data_oe_pad[0]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_1 (.pad(utp_rx_data[1]), .c2p(utp_rx_data_pad[1]), .c2p_en(utp_rx_data_oe_pad[1]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_2 (.pad(utp_rx_data[2]), .c2p(utp_rx_data_pad[2]), .c2p_en(utp_rx_data_oe_pad[2]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_3 (.pad(utp_rx_data[3]), .c2p(utp_rx_data_pad[3]), .c2p_en(utp_rx_data_oe_pad[3]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_4 (.pad(utp_rx_data[4]), .c2p(utp_rx_data_pad[4]), .c2p_en(utp_rx_data_oe_pad[4]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_5 (.pad(utp_rx_data[5]), .c2p(utp_rx_data_pad[5]), .c2p_en(utp_rx_data_oe_pad[5]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_6 (.pad(utp_rx_data[6]), .c2p(utp_rx_data_pad[6]), .c2p_en(utp_rx_data_oe_pad[6]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_data_7 (.pad(utp_rx_data[7]), .c2p(utp_rx_data_pad[7]), .c2p_en(utp_rx_data_oe_pad[7]));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_soc (.pad(utp_rx_soc), .c2p(utp_rx_soc_pad), .c2p_en(utp_rx_soc_oe_pad));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_rx_clav (.pad(utp_rx_clav), .c2p(utp_rx_clav_pad), .c2p_en(utp_rx_clav_oe_pad));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_utp_tx_clav (.pad(utp_tx_clav), .c2p(utp_tx_clav_pad), .c2p_en(utp_tx_clav_oe_pad));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_en));

  // supply pads, whose pins are Liberty pg pins joined by the layout
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // scan inputs, taken by the layout flow to the chain starts
  (* keep *) sg13g2_buf_2 u_scan_in_0 (.A(utp_tx_data_in[0]), .X(scan_in[0]));
  (* keep *) sg13g2_buf_2 u_scan_in_1 (.A(utp_tx_data_in[1]), .X(scan_in[1]));
  (* keep *) sg13g2_buf_2 u_scan_in_2 (.A(utp_tx_data_in[2]), .X(scan_in[2]));
  (* keep *) sg13g2_buf_2 u_scan_in_3 (.A(utp_tx_data_in[3]), .X(scan_in[3]));
  (* keep *) sg13g2_buf_2 u_scan_in_4 (.A(utp_tx_data_in[4]), .X(scan_in[4]));
  (* keep *) sg13g2_buf_2 u_scan_in_5 (.A(utp_tx_data_in[5]), .X(scan_in[5]));
  (* keep *) sg13g2_buf_2 u_scan_in_6 (.A(utp_tx_data_in[6]), .X(scan_in[6]));
  (* keep *) sg13g2_buf_2 u_scan_in_7 (.A(utp_tx_data_in[7]), .X(scan_in[7]));

  // scan outputs, connected to the chain ends by the layout flow
  (* keep *) sg13g2_buf_2 u_scan_out_0 (.A(1'b0), .X(scan_out[0]));
  (* keep *) sg13g2_buf_2 u_scan_out_1 (.A(1'b0), .X(scan_out[1]));
  (* keep *) sg13g2_buf_2 u_scan_out_2 (.A(1'b0), .X(scan_out[2]));
  (* keep *) sg13g2_buf_2 u_scan_out_3 (.A(1'b0), .X(scan_out[3]));
  (* keep *) sg13g2_buf_2 u_scan_out_4 (.A(1'b0), .X(scan_out[4]));
  (* keep *) sg13g2_buf_2 u_scan_out_5 (.A(1'b0), .X(scan_out[5]));
  (* keep *) sg13g2_buf_2 u_scan_out_6 (.A(1'b0), .X(scan_out[6]));
  (* keep *) sg13g2_buf_2 u_scan_out_7 (.A(1'b0), .X(scan_out[7]));

  assign utp_rx_data_core = test_mode_in ? scan_out : utp_rx_data_func;
  assign utp_rx_data_oe_core = utp_rx_data_oe_func | test_mode_in;

  ima_clock_reset u_clock_reset (
    .clk             (clk_in),
    .utp_clk_pad     (utp_clk_in),
    .rst_n           (rst_n_sys),
    .test_mode       (test_mode_in),
    .bist_hold       (bist_hold),
    .bist_clk_sel    (bist_clk_sel),
    .utp_if_reset    (utp_if_reset),
    .utp_clk         (utp_clk_core),
    .fr_clk_sel_core (fr_clk_sel_core),
    .rst_func_n      (rst_func_n),
    .rst_mbist_n     (rst_mbist_n),
    .rst_utpc_n      (rst_utpc_n),
    .rst_utp_n       (rst_utp_n),
    .rst_fr_req_n    (rst_fr_req_n)
  );

  ima_core #(
    .NUM_GROUPS      (NUM_GROUPS)
  ) u_core (
    .clk             (clk_in),
    .utp_clk         (utp_clk_core),
    .rst_func_n      (rst_func_n),
    .rst_mbist_n     (rst_mbist_n),
    .rst_utpc_n      (rst_utpc_n),
    .rst_utp_n       (rst_utp_n),
    .rst_fr_req_n    (rst_fr_req_n),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .fr_clk_sel_core (fr_clk_sel_core),
    .utp_if_reset    (utp_if_reset),
    .fr_rx_data      (fr_rx_data_sys),
    .fr_rx_link      (fr_rx_link_sys),
    .fr_rx_valid     (fr_rx_valid_sys),
    .fr_rx_alarm     (fr_rx_alarm_sys),
    .fr_tx_req       (fr_tx_req_sys),
    .fr_tx_link      (fr_tx_link_sys),
    .fr_tx_data      (fr_tx_data_core),
    .fr_clk_out      (fr_clk_core),
    .utp_rx_data     (utp_rx_data_func),
    .utp_rx_soc      (utp_rx_soc_core),
    .utp_rx_data_oe  (utp_rx_data_oe_func),
    .utp_rx_clav     (utp_rx_clav_core),
    .utp_rx_clav_oe  (utp_rx_clav_oe_core),
    .utp_rx_enb_n    (utp_rx_enb_n_sys),
    .utp_rx_addr     (utp_rx_addr_sys),
    .utp_tx_data     (utp_tx_data_sys),
    .utp_tx_soc      (utp_tx_soc_sys),
    .utp_tx_enb_n    (utp_tx_enb_n_sys),
    .utp_tx_addr     (utp_tx_addr_sys),
    .utp_tx_clav     (utp_tx_clav_core),
    .utp_tx_clav_oe  (utp_tx_clav_oe_core),
    .spi_sck         (spi_sck_sys),
    .spi_cs_n        (spi_cs_n_sys),
    .spi_mosi        (spi_mosi_sys),
    .spi_miso        (spi_miso_core),
    .mbist_run_tck   (mbist_run_tck),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .bist_hold       (bist_hold),
    .bist_clk_sel    (bist_clk_sel)
  );

  ima_tap u_tap (
    .tck             (tck_in),
    .trst_n          (trst_n_in),
    .tms             (tms_in),
    .tdi             (tdi_in),
    .tdo             (tdo_core),
    .tdo_en          (tdo_en),
    .bsr_capture     (bsr_capture),
    .bsr_shift       (bsr_shift),
    .bsr_update      (bsr_update),
    .extest          (extest),
    .bsr_tdo         (bsr_tdo),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_run_tck   (mbist_run_tck)
  );

  ima_bsr u_bsr (
    .tck                 (tck_in),
    .trst_n              (trst_n_in),
    .tdi                 (tdi_in),
    .tdo                 (bsr_tdo),
    .capture             (bsr_capture),
    .shift               (bsr_shift),
    .update              (bsr_update),
    .extest              (extest),
    .fr_rx_data          (fr_rx_data_in),
    .fr_rx_link          (fr_rx_link_in),
    .fr_rx_valid         (fr_rx_valid_in),
    .fr_rx_alarm         (fr_rx_alarm_in),
    .fr_tx_req           (fr_tx_req_in),
    .fr_tx_link          (fr_tx_link_in),
    .fr_tx_data_core     (fr_tx_data_core),
    .fr_tx_data_pad      (fr_tx_data_pad),
    .fr_clk_core         (fr_clk_core),
    .fr_clk_pad          (fr_clk_pad),
    .spi_sck             (spi_sck_in),
    .spi_cs_n            (spi_cs_n_in),
    .spi_mosi            (spi_mosi_in),
    .spi_miso_core       (spi_miso_core),
    .spi_miso_pad        (spi_miso_pad),
    .utp_rx_data_core    (utp_rx_data_core),
    .utp_rx_data_pad     (utp_rx_data_pad),
    .utp_rx_data_oe_core (utp_rx_data_oe_core),
    .utp_rx_data_oe_pad  (utp_rx_data_oe_pad),
    .utp_rx_soc_core     (utp_rx_soc_core),
    .utp_rx_soc_pad      (utp_rx_soc_pad),
    .utp_rx_soc_oe_core  (utp_rx_data_oe_func),
    .utp_rx_soc_oe_pad   (utp_rx_soc_oe_pad),
    .utp_rx_clav_core    (utp_rx_clav_core),
    .utp_rx_clav_pad     (utp_rx_clav_pad),
    .utp_rx_clav_oe_core (utp_rx_clav_oe_core),
    .utp_rx_clav_oe_pad  (utp_rx_clav_oe_pad),
    .utp_rx_enb_n        (utp_rx_enb_n_in),
    .utp_rx_addr         (utp_rx_addr_in),
    .utp_clk             (utp_clk_in),
    .utp_tx_data         (utp_tx_data_in),
    .utp_tx_soc          (utp_tx_soc_in),
    .utp_tx_enb_n        (utp_tx_enb_n_in),
    .utp_tx_addr         (utp_tx_addr_in),
    .utp_tx_clav_core    (utp_tx_clav_core),
    .utp_tx_clav_pad     (utp_tx_clav_pad),
    .utp_tx_clav_oe_core (utp_tx_clav_oe_core),
    .utp_tx_clav_oe_pad  (utp_tx_clav_oe_pad),
    .clk                 (clk_in),
    .rst_n               (rst_n_in),
    .fr_rx_data_core     (fr_rx_data_sys),
    .fr_rx_link_core     (fr_rx_link_sys),
    .fr_rx_valid_core    (fr_rx_valid_sys),
    .fr_rx_alarm_core    (fr_rx_alarm_sys),
    .fr_tx_req_core      (fr_tx_req_sys),
    .fr_tx_link_core     (fr_tx_link_sys),
    .spi_sck_core        (spi_sck_sys),
    .spi_cs_n_core       (spi_cs_n_sys),
    .spi_mosi_core       (spi_mosi_sys),
    .utp_tx_addr_core    (utp_tx_addr_sys),
    .utp_tx_enb_n_core   (utp_tx_enb_n_sys),
    .utp_tx_soc_core     (utp_tx_soc_sys),
    .utp_tx_data_core    (utp_tx_data_sys),
    .utp_rx_addr_core    (utp_rx_addr_sys),
    .utp_rx_enb_n_core   (utp_rx_enb_n_sys),
    .rst_n_core          (rst_n_sys)
  );

endmodule
