diff --git a/tb/README.rst b/tb/README.rst
index 2294b0a..857e7e5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,6 +68,14 @@ The bench finds the number of groups built from GROUP_CFG, which reads 0 for
 a group that is not built, so it runs unchanged for any ``NUM_GROUPS`` from 2
 to 8.
 
+Every run but bscan starts with ``rst_n`` low, releases it after 53 ns and
+asserts it again for 53 ns after 16 ``clk`` cycles, while ``trst_n`` falls
+from high for 100 ns. In two-state simulation a register is cleared only by a
+falling edge of its reset or by a clock edge while the reset is low. The
+second pulse gives that edge to the registers behind clock gates and on
+``fr_clk``, which get no clock in reset, and which silicon clears on the
+reset's level.
+
 A weak driver on each tri-state pin (``utp_rx_data``, ``utp_rx_soc``,
 ``utp_rx_clav``, ``utp_tx_clav``, ``tdo``) changes value every cycle, so a
 released pin reads the weak value and a driven one does not. The pins are
@@ -153,8 +161,9 @@ Runs
        the user cells in the reference transmit order over two frames, then
        a framer alarm on link 1 at byte 30 of a cell and a stop of link 0 at
        byte 20 of a cell without an alarm for four watchdog periods. The group
-       must come back and carry traffic. Then link 1, which leads link 0 by at
-       least one cell in LINK_STATUS, gets seven consecutive cells with a
+       must come back and carry traffic. Then link 1, which must read a lead of
+       two cells or more in LINK_STATUS while link 0 reads 0 or 1, because the
+       slowest link can read one cell high, gets seven consecutive cells with a
        corrupted HEC and loses delineation. Its Rx state must fall, link 0
        must carry at least 50 cells meanwhile, and link 1 must be usable again
        within 2 × 7 + 2 × 128 + 8 of its cells (delineation, then two accepted
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index 5775352..cd65f71 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -448,15 +448,25 @@ module ima_chip_tb;
     check(0, "counters never ready after reset");
   endtask
 
+  // trst_n falls from high, so the tap is cleared at once and not at the first tck edges. rst_n is low from
+  // the start and pulsed a second time once every domain has left reset: in two-state simulation a register
+  // behind a clock gate or on fr_clk, which do not run in reset, is cleared only by a falling reset edge
   task automatic power_up();
     clk_run = 1;
     utp_run = 1;
     jtag.running = 1;
-    rst_n_drive = 1'b0;
-    jtag.trst_n = 1'b0;
-    #(RST_MIN_NS + 13.0);
-    rst_n_drive = 1'b1;
-    jtag.trst_n = 1'b1;
+    fork
+      pulse_trst_n(TRST_MIN_NS);
+      begin
+        rst_n_drive = 1'b0;
+        #(RST_MIN_NS + 13.0);
+        rst_n_drive = 1'b1;
+        cycles(16);
+        rst_n_drive = 1'b0;
+        #(RST_MIN_NS + 13.0);
+        rst_n_drive = 1'b1;
+      end
+    join
     jtag.reset_logic();
     wait_counters_ready();
     find_groups();
@@ -1472,7 +1482,8 @@ module ima_chip_tb;
     read_register(REG_LINK_STATUS, value);
     read_register(REG_LINK_STATUS + 16'd1, leading);
     $display("%0t differential delay: link 0 %0d cells, link 1 %0d cells", $time, value[31:24], leading[31:24]);
-    check(value[31:24] == 8'd0 && leading[31:24] >= 8'd1,
+    // the slowest link may read one cell high
+    check(value[31:24] <= 8'd1 && leading[31:24] >= 8'd2,
           $sformatf("link 1 does not lead link 0 (delays %0d and %0d cells)", leading[31:24], value[31:24]));
     read_counter(1 * 16 + LINK_LCD, lcd_before);
     read_counter(1 * 16 + LINK_HEC_ERR, hec_before);
diff --git a/tb/ima_tb_jtag.sv b/tb/ima_tb_jtag.sv
index 1abe7ce..fdfea63 100644
--- a/tb/ima_tb_jtag.sv
+++ b/tb/ima_tb_jtag.sv
@@ -22,7 +22,7 @@ module ima_tb_jtag (
     tck = 1'b0;
     tms = 1'b1;
     tdi = 1'b0;
-    trst_n = 1'b0;
+    trst_n = 1'b1;
     probe_tdo = 1'b0;
     running = 0;
     shifting = 0;
