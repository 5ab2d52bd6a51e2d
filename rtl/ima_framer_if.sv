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

  // framer clock
  logic divider;
  logic fr_clk_int;
  logic fr_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  ima_clock_mux u_clock_mux (
    .clk0    (divider),
    .clk1    (clk),
    .sel     (fr_clk_sel_core),
    .clk_out (fr_clk_int)
  );

  assign fr_clk_out = fr_clk_int;

  ima_reset_sync u_reset_sync (
    .clk       (fr_clk_int),
    .rst_n_in  (rst_fr_req_n),
    .test_mode (test_mode),
    .rst_n_out (fr_rst_n)
  );

  // framer side registers
  logic [7:0] pad_rx_data;
  logic [2:0] pad_rx_link;
  logic       pad_rx_valid;
  logic       pad_rx_alarm;
  logic       pad_tx_req;
  logic [2:0] pad_tx_link;

  always_ff @(posedge fr_clk_int or negedge fr_rst_n) begin
    if (!fr_rst_n) begin
      pad_rx_data <= '0;
      pad_rx_link <= '0;
      pad_rx_valid <= 1'b0;
      pad_rx_alarm <= 1'b0;
      pad_tx_req <= 1'b0;
      pad_tx_link <= '0;
      fr_tx_data <= '0;
    end else begin
      pad_rx_data <= fr_rx_data;
      pad_rx_link <= fr_rx_link;
      pad_rx_valid <= fr_rx_valid;
      pad_rx_alarm <= fr_rx_alarm;
      pad_tx_req <= fr_tx_req;
      pad_tx_link <= fr_tx_link;
      fr_tx_data <= tx_byte;
    end
  end

  // core side capture
  // take the copy while the divider is high, in the clk cycle after a framer clock rising edge
  logic capture;

  assign capture = divider || fr_clk_sel_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_strobe <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_link <= '0;
      rx_alarm <= 1'b0;
      tx_req_strobe <= 1'b0;
      tx_req_link <= '0;
    end else begin
      rx_strobe <= capture;
      tx_req_strobe <= capture && pad_tx_req;
      if (capture) begin
        rx_valid <= pad_rx_valid;
        rx_data <= pad_rx_data;
        rx_link <= pad_rx_link;
        rx_alarm <= pad_rx_alarm;
        tx_req_link <= pad_tx_link;
      end
    end
  end

endmodule
