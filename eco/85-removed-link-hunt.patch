diff --git a/tb/README.rst b/tb/README.rst
index 857e7e5..7b9c23c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -108,7 +108,8 @@ Runs
        must match the framer's delays against the slowest link of its group,
        within one cell below and two above, where a held transmit request
        adds a byte and a stuff cell a cell. The user cells of group 1 must
-       keep the reference transmit order over the measured window.
+       keep the reference transmit order over the measured window. Then
+       every link leaves while the framer does not present it, link 7 last.
      - 13.1 s
    * - ``+test=bist``
      - One link in traffic, MBIST loaded through the TAP, status read until
@@ -277,6 +278,13 @@ Runs
        lost, and group counters 0 and 1 must match.
      - 7.1 s
 
+Whenever a run removes a link, the link's LINK_STATUS is read right after
+the write, and bits 8 and 9 must read 0. In ``bist_stopped`` and at the end
+of ``workload`` the framer no longer presents the link, so its receive side
+would still hold delineation and IMA frame synchronization. In ``links`` and
+``stuff`` it still does, and a cycle that presents a disabled link takes it to
+HUNT even without a byte.
+
 The CPU times are those of one sign-off bench run in Verilator on the RTL
 merged in 6d3526c, 53 s for all twelve runs, above the 40 s that sign-off aims
 at, on a shared machine whose load changes them by up to half. Since 2668381
@@ -284,7 +292,8 @@ at, on a shared machine whose load changes them by up to half. Since 2668381
 link 6. The checks of release 1.1 add about 130,000 cycles, 3.5% of the
 bench. ``stuff`` simulates about 340,000 cycles instead of 232,321, for its
 second stuff event and the removal of link 1, and ``lods`` 380,057 instead of
-354,921, for the hold at MAX_DELAY.
+354,921, for the hold at MAX_DELAY. The removal of every link at the end of
+``workload`` adds about 8,100 cycles.
 
 The RTL of revision 4090a2a, before the fixes that these runs check, failed
 four of them and the check of ``tests/bist_escape/``. ``queue`` failed at
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index cd65f71..fe0ea9b 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -520,12 +520,18 @@ module ima_chip_tb;
   endtask
 
   task automatic set_link(int link, int group);
+    logic [31:0] value;
     link_group[link] = group;
     framer.monitor[link].ima_id = group >= 0 ? 'h40 + group : -1;
     if (group >= 0) begin
       write_register(REG_LINK_CFG + 16'(link), {25'd0, 3'(group), 3'd0, 1'b1});
     end else begin
       write_register(REG_LINK_CFG + 16'(link), 32'h0);
+
+      // a removed link reads HUNT at once, also while its line brings no further byte
+      read_register(REG_LINK_STATUS + 16'(link), value);
+      check(value[9:8] == 2'b00, $sformatf("link %0d keeps delineation or IMA frame synchronization after it left (status %08x)",
+            link, value));
     end
   endtask
 
@@ -852,6 +858,20 @@ module ima_chip_tb;
     for (int l = 0; l < 8; l++) begin
       check_link_counters(l);
     end
+
+    // every link leaves while the framer does not present it, so its receive side keeps delineation and IMA frame
+    // synchronization. a cycle that presents a link, even without a byte, takes a disabled link to HUNT, and an empty
+    // rotation presents link 0. link 7 therefore runs on alone while the others leave, and link 0, held on transmit,
+    // is presented while link 7 leaves.
+    framer.rotation = '{7};
+    cycles(10);
+    for (int l = 0; l < 7; l++) begin
+      set_link(l, -1);
+    end
+    framer.tx_hold[0] = 1_000_000;
+    framer.rotation = '{0};
+    cycles(10);
+    set_link(7, -1);
   endtask
 
   // memory test in traffic
@@ -1023,10 +1043,6 @@ module ima_chip_tb;
     framer.rotation = '{7};
     cycles(10);
     set_link(6, -1);
-
-    // a link that is not enabled is held in HUNT, although its line brings no further byte
-    read_register(REG_LINK_STATUS + 16'd6, value);
-    check(value[9:8] == 2'b00, $sformatf("link 6 keeps delineation or IMA frame synchronization after it left (status %08x)", value));
   endtask
 
   // boundary scan, driven by the entries of the BSDL file
