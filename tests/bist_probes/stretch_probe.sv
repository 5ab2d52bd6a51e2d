`timescale 1ns / 1ps

// bound into the bench of a release, whose own files stay as they are. every name below is an instance path of the
// rtl, so the probe runs only on an rtl simulation
module ima_stretch_probe;
  localparam int MACROS = 12;
  localparam int SMALL_WORDS = 256;
  localparam int MAX_WORDS = 2048;
  localparam int STRETCHES = 5;

  // march c- over port a: up w0, up r0 w1, up r1 w0 and down r0 w1 meet the small macros in one stretch each, and
  // the end of down r1 w0 runs on into up r0
  localparam int EXPECTED_CYCLES [STRETCHES] = '{SMALL_WORDS, 2 * SMALL_WORDS, 2 * SMALL_WORDS, 2 * SMALL_WORDS,
                                                  3 * SMALL_WORDS};

  logic clk;
  logic [MACROS-1:0] access;
  logic [MAX_WORDS-1:0] visited [MACROS];
  int visits [MACROS];
  int buffer_words;
  bit in_stretch;
  int stretches;
  int stretch_cycles;
  realtime stretch_start;
  int errors;

  assign clk = ima_chip_tb.clk;

  for (genvar i = 0; i < 8; i++) begin : u_buffer
    assign access[i] = ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[i].u_sram.u_macro.A_BIST_EN
                       && ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[i].u_sram.u_macro.A_BIST_MEN
                       && (ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[i].u_sram.u_macro.A_BIST_WEN
                           || ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[i].u_sram.u_macro.A_BIST_REN);

    always @(posedge clk) begin
      if (access[i]) begin
        mark(i, int'(ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[i].u_sram.u_macro.A_BIST_ADDR));
      end
    end
  end

  assign access[8] = ima_chip_tb.dut.u_core.u_tx_queue.u_tx_cell_buffer.u_macro.A_BIST_EN
                     && ima_chip_tb.dut.u_core.u_tx_queue.u_tx_cell_buffer.u_macro.A_BIST_MEN
                     && (ima_chip_tb.dut.u_core.u_tx_queue.u_tx_cell_buffer.u_macro.A_BIST_WEN
                         || ima_chip_tb.dut.u_core.u_tx_queue.u_tx_cell_buffer.u_macro.A_BIST_REN);
  assign access[9] = ima_chip_tb.dut.u_core.u_tx_queue.u_tx_queue.u_macro.A_BIST_EN
                     && ima_chip_tb.dut.u_core.u_tx_queue.u_tx_queue.u_macro.A_BIST_MEN
                     && (ima_chip_tb.dut.u_core.u_tx_queue.u_tx_queue.u_macro.A_BIST_WEN
                         || ima_chip_tb.dut.u_core.u_tx_queue.u_tx_queue.u_macro.A_BIST_REN);
  assign access[10] = ima_chip_tb.dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_BIST_EN
                      && ima_chip_tb.dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_BIST_MEN
                      && (ima_chip_tb.dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_BIST_WEN
                          || ima_chip_tb.dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_BIST_REN);
  assign access[11] = ima_chip_tb.dut.u_core.u_counters.u_counter_bank.u_macro.A_BIST_EN
                      && ima_chip_tb.dut.u_core.u_counters.u_counter_bank.u_macro.A_BIST_MEN
                      && (ima_chip_tb.dut.u_core.u_counters.u_counter_bank.u_macro.A_BIST_WEN
                          || ima_chip_tb.dut.u_core.u_counters.u_counter_bank.u_macro.A_BIST_REN);

  always @(posedge clk) begin
    if (access[8]) begin
      mark(8, int'(ima_chip_tb.dut.u_core.u_tx_queue.u_tx_cell_buffer.u_macro.A_BIST_ADDR));
    end
    if (access[9]) begin
      mark(9, int'(ima_chip_tb.dut.u_core.u_tx_queue.u_tx_queue.u_macro.A_BIST_ADDR));
    end
    if (access[10]) begin
      mark(10, int'(ima_chip_tb.dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_BIST_ADDR));
    end
    if (access[11]) begin
      mark(11, int'(ima_chip_tb.dut.u_core.u_counters.u_counter_bank.u_macro.A_BIST_ADDR));
    end
  end

  function automatic void mark(int macro, int address);
    if (!visited[macro][address]) begin
      visited[macro][address] = 1'b1;
      visits[macro]++;
    end
  endfunction

  // a miss also fails the bench's verdict
  function automatic void expect_true(bit condition, string message);
    if (!condition) begin
      errors++;
    end
    ima_chip_tb.check(condition, message);
  endfunction

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      visited[m] = '0;
      visits[m] = 0;
    end
    if (!$value$plusargs("buffer_words=%d", buffer_words)) begin
      buffer_words = 1024;
    end
    in_stretch = 0;
    stretches = 0;
    errors = 0;
  end

  // every stretch of cycles in which all 12 macros are accessed, from the clk edge of its first access to the edge
  // after its last
  always @(posedge clk) begin
    if (&access) begin
      if (!in_stretch) begin
        in_stretch = 1;
        stretch_start = $realtime;
        stretch_cycles = 0;
      end
      stretch_cycles++;
    end else if (in_stretch) begin
      in_stretch = 0;
      $display("probe: stretch %0d from %0.1f to %0.1f ns, %0d cycles", stretches + 1, stretch_start, $realtime,
               stretch_cycles);
      if (stretches < STRETCHES) begin
        expect_true(stretch_cycles == EXPECTED_CYCLES[stretches],
                    $sformatf("stretch %0d lasts %0d cycles, %0d expected", stretches + 1, stretch_cycles,
                              EXPECTED_CYCLES[stretches]));
      end
      stretches++;
    end
  end

  always @(negedge ima_chip_tb.dut.u_core.u_delay_buffer.u_delay_buffer[0].u_sram.u_macro.A_BIST_EN) begin
    expect_true(stretches == STRETCHES, $sformatf("%0d stretches, %0d expected", stretches, STRETCHES));
    for (int m = 0; m < MACROS; m++) begin
      expect_true(visits[m] == (m < 8 ? buffer_words : SMALL_WORDS),
                  $sformatf("macro %0d accessed at %0d addresses, %0d expected", m, visits[m],
                            m < 8 ? buffer_words : SMALL_WORDS));
      visited[m] = '0;
      visits[m] = 0;
    end
    $display("probe: %0d stretches, %0d errors", stretches, errors);
    stretches = 0;
  end
endmodule

bind ima_chip_tb ima_stretch_probe stretch_probe ();
