`timescale 1ns / 1ps

module ima_tb_phy
  import ima_bench_pkg::*;
(
  input  logic       utp_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_soc,
  input  logic       tx_enb_n,
  input  logic [4:0] tx_addr,
  inout  wire        tx_clav,
  input  logic       rx_enb_n,
  input  logic [4:0] rx_addr,
  inout  wire  [7:0] rx_data,
  inout  wire        rx_soc,
  inout  wire        rx_clav
);

  localparam real OUTPUT_DELAY_NS = 2.0;

  int address;
  int errors;
  int cells_in;
  int cells_out;

  logic tx_clav_oe;
  logic rx_clav_oe;
  logic rx_data_oe;
  logic [7:0] rx_value;
  logic rx_start;

  // transfer state
  logic tx_enb_last;
  logic [4:0] tx_addr_last;
  logic rx_enb_last;
  logic [4:0] rx_addr_last;
  bit tx_selected;
  bit rx_selected;
  int tx_count;
  int rx_count;
  cell_t tx_cell;
  cell_t rx_cell;
  bit tx_broken;

  assign tx_clav = tx_clav_oe ? 1'b1 : 1'bz;
  assign rx_clav = rx_clav_oe ? 1'b1 : 1'bz;
  assign rx_data = rx_data_oe ? rx_value : 8'bz;
  assign rx_soc = rx_data_oe ? rx_start : 1'bz;

  initial begin
    address = 20;
    errors = 0;
    cells_in = 0;
    cells_out = 0;
    tx_clav_oe = 0;
    rx_clav_oe = 0;
    rx_data_oe = 0;
    rx_value = 8'h00;
    rx_start = 0;
    tx_enb_last = 1;
    rx_enb_last = 1;
    tx_addr_last = 5'd31;
    rx_addr_last = 5'd31;
    tx_selected = 0;
    rx_selected = 0;
    tx_count = 0;
    rx_count = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 5) begin
      $display("%0t PHY ERROR %s", $time, text);
    end
  endfunction

  always @(posedge utp_clk) begin
    bit tx_clav_next;
    bit rx_clav_next;
    bit rx_drive_next;
    logic [7:0] rx_value_next;
    bit rx_start_next;
    tx_clav_next = tx_addr == 5'(address);
    rx_clav_next = rx_addr == 5'(address);
    rx_drive_next = 0;
    rx_value_next = 8'h00;
    rx_start_next = 0;

    // transmit: selected by the address before the enable falls
    if (!tx_enb_n && tx_enb_last && tx_addr_last == 5'(address)) begin
      tx_selected = 1;
      tx_count = 0;
      tx_broken = 0;
    end
    if (tx_selected && !tx_enb_n) begin
      if (tx_soc !== (tx_count == 0)) begin
        tx_broken = 1;
      end
      tx_cell = set_byte(tx_cell, tx_count, tx_data);
      tx_count++;
      if (tx_count == CELL_BYTES) begin
        if (tx_broken || tx_cell != foreign_cell(cells_in)) begin
          error($sformatf("cell %0d received corrupted", cells_in));
        end
        cells_in++;
        tx_selected = 0;
      end
    end

    // receive: one byte for every cycle with the enable low
    if (!rx_enb_n && rx_enb_last && rx_addr_last == 5'(address)) begin
      rx_selected = 1;
      rx_count = 0;
      rx_cell = foreign_cell(cells_out);
    end
    if (rx_selected && !rx_enb_n) begin
      rx_drive_next = 1;
      rx_value_next = cell_byte(rx_cell, rx_count);
      rx_start_next = rx_count == 0;
      rx_count++;
      if (rx_count == CELL_BYTES) begin
        cells_out++;
        rx_selected = 0;
      end
    end

    tx_enb_last = tx_enb_n;
    tx_addr_last = tx_addr;
    rx_enb_last = rx_enb_n;
    rx_addr_last = rx_addr;
    #(OUTPUT_DELAY_NS);
    tx_clav_oe = tx_clav_next;
    rx_clav_oe = rx_clav_next;
    rx_data_oe = rx_drive_next;
    rx_value = rx_value_next;
    rx_start = rx_start_next;
  end

endmodule
