diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,7 +30,8 @@
        that a hold suppressed. An alarm can also rise on a link at a chosen
        byte of the next ICP cell that another link, or the same one, sends.
        that a hold suppressed. It can record the bytes of a link and later
-       deliver them in place of those waiting in its queue.
+       deliver them in place of those waiting in its queue. A link's receive
+       side can take the bytes that another link sends instead of its own.
    * - ``line_monitor``
      - Decodes each link's transmit line: HEC delineation, descrambling,
        OAM label, CRC-10, filler bytes, ICP offset, link ID, IMA ID and fixed
@@ -82,7 +83,9 @@
        function of (g, n), so each received cell is compared byte for byte,
        with the HEC computed from its header. Per group the cells must come
        in order and never twice, and the cells lost are counted against the
-       bound that the run sets and listed by number.
+       bound that the run sets and listed by number. A group whose receive
+       side takes the lines of another group is checked against the cells
+       sent to that group.
    * - ``ima_tb_spi``
      - SPI master in mode 0 at 12.5 MHz.
    * - ``ima_tb_jtag``
@@ -353,8 +356,8 @@
      - 7.1 s
 
 Throughput and the sharing of the cell buffers must not depend on the number
-of groups, so three runs are made with the chip built at eight groups: the
-workload and the two runs below, which are not in the sign-off's list.
+of groups, so the workload and the runs below, which are not in the sign-off's
+list, are made with the chip built at eight groups.
 
 .. list-table::
    :header-rows: 1
@@ -363,6 +366,24 @@
    * - Plusargs
      - Checks
      - CPU time
+   * - ``+test=restart``
+     - Group 0 on links 0 and 1 in loopback, and group 1 on links 2 and 3,
+       whose receive sides take the bytes that links 0 and 1 send, so that
+       group 0 is the far end of group 1. The offer to group 0 is paced to
+       350 cells per 100,000 cycles, because both groups deliver its cells.
+       Once the lines of group 0 have passed position 1,152 and the cells in
+       flight have arrived, the framer raises the alarm on links 0 to 3 and
+       group 0 is disabled, away from the ICP cells of its links. After
+       20,000 cycles both links of group 1 must read unusable. Then the
+       alarms end and group 0 is enabled again, so it starts at frame 0, at
+       least 768 positions behind the position that group 1 had reached.
+       Both links of group 1 must read Rx usable within four frames. Group 0
+       is offered cells again one frame later, must be operational within
+       three frames, and group 1 must then pass 200 cells within three
+       frames. No cell may be lost, come out twice or out of order in either
+       group, the full-drop counter of group 1 must not move, and the group
+       counters of both groups must match.
+     - 18 s
    * - ``+test=rate``
      - Group 0 on all eight links at the full framer rate, the ATM layer
        polling every address of the chip. Once every link is active and a
diff --git a/tb/ima_bench_pkg.sv b/tb/ima_bench_pkg.sv
--- a/tb/ima_bench_pkg.sv
+++ b/tb/ima_bench_pkg.sv
@@ -141,6 +141,7 @@
     int loss_allowed [8];
     int last_lost [8];
     int lost_numbers [8][$];
+    int source [8];
     int partial_allowed;
     int partial_seen;
     int errors;
@@ -154,6 +155,7 @@
         lost[g] = 0;
         loss_allowed[g] = 0;
         last_lost[g] = -1;
+        source[g] = g;
       end
       partial_allowed = 0;
       partial_seen = 0;
@@ -174,14 +176,14 @@
       end
     endfunction
 
-    // one cell from the utopia receive port of a group
+    // one cell from the utopia receive port of a group, which carries the cells sent to group source[group]
     function void take(int group, cell_t cell_data);
       int number;
       int owner;
       cell_t reference;
       owner = cell_group(cell_data);
       number = cell_sequence(cell_data);
-      if (owner != group || number < 0 || number >= sent[group]) begin
+      if (owner != source[group] || number < 0 || number >= sent[owner]) begin
         if (partial_seen < partial_allowed) begin
           partial_seen++;
           return;
@@ -189,7 +191,7 @@
         fail($sformatf("group %0d: unknown cell (owner %0d, sequence %0d, %0d sent)", group, owner, number, sent[group]));
         return;
       end
-      reference = user_cell(group, number);
+      reference = user_cell(owner, number);
       if (reference != cell_data) begin
         if (partial_seen < partial_allowed) begin
           partial_seen++;
@@ -219,7 +221,7 @@
     endfunction
 
     function int in_flight(int group);
-      return sent[group] - expected[group];
+      return sent[source[group]] - expected[group];
     endfunction
 
     function int total_received();
@@ -234,13 +236,15 @@
     // close the books: cells still missing count as lost
     function void settle();
       for (int g = 0; g < groups; g++) begin
-        if (expected[g] < sent[g]) begin
-          for (int n = expected[g]; n < sent[g]; n++) begin
+        int offered;
+        offered = sent[source[g]];
+        if (expected[g] < offered) begin
+          for (int n = expected[g]; n < offered; n++) begin
             lost_numbers[g].push_back(n);
           end
-          lost[g] += sent[g] - expected[g];
-          last_lost[g] = sent[g] - 1;
-          expected[g] = sent[g];
+          lost[g] += offered - expected[g];
+          last_lost[g] = offered - 1;
+          expected[g] = offered;
         end
         if (lost[g] > loss_allowed[g]) begin
           fail($sformatf("group %0d lost %0d cells, at most %0d allowed", g, lost[g], loss_allowed[g]));
@@ -250,7 +254,8 @@
 
     function void report();
       for (int g = 0; g < groups; g++) begin
-        $display("board: group %0d sent %0d received %0d lost %0d (allowed %0d)", g, sent[g], received[g], lost[g], loss_allowed[g]);
+        $display("board: group %0d sent %0d received %0d lost %0d (allowed %0d)", g, sent[source[g]], received[g], lost[g],
+                 loss_allowed[g]);
       end
     endfunction
   endclass
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -379,6 +379,7 @@
       "stuff": return 5_000_000;
       "lods": return 4_000_000;
       "rejoin": return 7_000_000;
+      "restart": return 20_000_000;
       "rate": return 10_000_000;
       "reserve": return 8_000_000;
       "tx_clav": return 8_000_000;
@@ -2691,6 +2692,125 @@
     check(value == 32'(atm.cells_taken[0]), $sformatf("group 0 utopia receive counter %0d, %0d cells taken", value, atm.cells_taken[0]));
   endtask
 
+  // a far end that starts again far behind. group 1 on links 2 and 3 receives the lines of group 0 on links 0 and 1,
+  // which are also looped back, so group 0 is the far end of group 1. after the lines have been down and group 0
+  // disabled, group 0 starts again at frame 0, about 900 positions behind the position that group 1 had reached,
+  // and every cell that it sends from a frame after the links of group 1 are usable must arrive in order. the
+  // return must lie further back than the 512 positions up to which the merge awaits a late link with 292 slots.
+  localparam int RESTART_POSITION = 1_152;
+  localparam int RESTART_BEHIND = 768;
+  localparam int RESTART_OUTAGE = 20_000;
+  localparam int RESTART_PACE = 350;
+  localparam int RESTART_COUNT = 200;
+
+  task automatic run_restart();
+    int min_links [MAX_GROUPS] = '{default: 1};
+    logic [31:0] value;
+    logic [31:0] drops_before;
+    int reached;
+    int returned;
+    int start;
+    int usable;
+    int checked_from;
+    int received_before;
+    int late;
+    int first_late;
+    power_up();
+    for (int l = 0; l < 4; l++) begin
+      link_group[l] = l / 2;
+      framer.delay_bytes[l] = 10 + 37 * (l % 2);
+    end
+    framer.source[2] = 0;
+    framer.source[3] = 1;
+    board.source[1] = 0;
+    framer.rotation = '{0, 1, 2, 3};
+
+    // both groups deliver the cells of group 0, which at the links' rate would exceed the utopia port
+    atm.pace_ns[0] = period_ns * 100_000.0 / real'(RESTART_PACE);
+    configure(0, min_links, 4096, 120);
+    atm.offer[0] = 1;
+    atm.take[0] = 1;
+    atm.take[1] = 1;
+    wait_operational(0, 400_000);
+    wait_traffic(1, 20, 3 * frame_cycles(4));
+    while (framer.monitor[0].next_position < RESTART_POSITION) begin
+      cycles(2_000);
+    end
+    for (int l = 2; l < 4; l++) begin
+      read_register(REG_LINK_STATUS + 16'(l), value);
+      check(value[5:3] == 3'(STATE_USABLE), $sformatf("link %0d of group 1 shows status %08x before the restart", l, value));
+    end
+    drain(30_000);
+    read_counter(128 + 16 + GROUP_RX_DROP_FULL, drops_before);
+
+    // lines down and the far end disabled. this is done away from the icp cells of group 0, because an icp cell
+    // already assigned when its group is disabled leaves with group state 15, which the line monitor refuses
+    while (framer.monitor[0].cells_since_icp < 16 || framer.monitor[0].cells_since_icp > FRAME_LEN - 16
+           || framer.monitor[1].cells_since_icp < 16 || framer.monitor[1].cells_since_icp > FRAME_LEN - 16) begin
+      cycles(500);
+    end
+    reached = int'(framer.monitor[0].next_position);
+    for (int l = 0; l < 4; l++) begin
+      framer.alarm[l] = 1;
+      framer.line[l].delete();
+    end
+    write_register(REG_GROUP_CFG, {13'd0, 3'(min_links[0]), 8'h40, 7'd0, 1'b0});
+    cycles(RESTART_OUTAGE);
+    for (int l = 2; l < 4; l++) begin
+      read_register(REG_LINK_STATUS + 16'(l), value);
+      check(value[5:3] < 3'(STATE_USABLE), $sformatf("link %0d of group 1 shows status %08x while its line is down", l, value));
+    end
+
+    // the far end starts again at frame 0
+    for (int l = 0; l < 4; l++) begin
+      framer.alarm[l] = 0;
+    end
+    write_register(REG_GROUP_CFG, {13'd0, 3'(min_links[0]), 8'h40, 7'd0, 1'b1});
+    start = clk_count;
+    usable = 0;
+    while (usable < 2 && clk_count - start < 4 * frame_cycles(4)) begin
+      cycles(1_000);
+      usable = 0;
+      for (int l = 2; l < 4; l++) begin
+        read_register(REG_LINK_STATUS + 16'(l), value);
+        if (value[5:3] >= 3'(STATE_USABLE)) begin
+          usable++;
+        end
+      end
+    end
+    returned = int'(framer.monitor[0].next_position);
+    $display("%0t links of group 1 usable again after %0d cycles at position %0d, %0d behind position %0d", $time,
+             clk_count - start, returned, reached - returned, reached);
+    check(usable == 2, $sformatf("%0d links of group 1 usable within four frames of the restart", usable));
+    check(reached - returned >= RESTART_BEHIND, $sformatf("the far end starts again only %0d positions behind", reached - returned));
+
+    // cells from a frame on
+    cycles(frame_cycles(4));
+    checked_from = board.sent[0];
+    received_before = board.received[1];
+    atm.offer[0] = 1;
+    wait_operational(0, 3 * frame_cycles(4));
+    wait_traffic(1, RESTART_COUNT, 3 * frame_cycles(4));
+    drain(100_000);
+    late = 0;
+    first_late = -1;
+    foreach (board.lost_numbers[1][k]) begin
+      if (board.lost_numbers[1][k] >= checked_from) begin
+        late++;
+        if (first_late < 0) begin
+          first_late = board.lost_numbers[1][k];
+        end
+      end
+    end
+    $display("%0t group 1: %0d cells sent from a frame after its links were usable (from cell %0d), %0d received, %0d lost",
+             $time, board.sent[0] - checked_from, checked_from, board.received[1] - received_before, late);
+    check(late == 0, $sformatf("group 1 lost %0d cells sent after its links were usable again, first cell %0d", late, first_late));
+    read_counter(128 + 16 + GROUP_RX_DROP_FULL, value);
+    check(value == drops_before, $sformatf("group 1 full drops went from %0d to %0d", drops_before, value));
+    check_group_counters(0);
+    check_group_counters(1);
+  endtask
+
   // differential delay and stopped groups
   localparam int DIFF_CELLS = 138;
   localparam int LARGEST_DELAY = 144;
@@ -3086,6 +3206,7 @@
       "stuff": run_stuff();
       "lods": run_lods();
       "rejoin": run_rejoin();
+      "restart": run_restart();
       "rate": run_rate();
       "reserve": run_reserve();
       "tx_clav": run_tx_clav();
diff --git a/tb/ima_tb_framer.sv b/tb/ima_tb_framer.sv
--- a/tb/ima_tb_framer.sv
+++ b/tb/ima_tb_framer.sv
@@ -53,6 +53,7 @@
   int icp_alarm_byte [8];
   int icp_alarm_link [8];
   bit record [8];
+  int source [8];
 
   // state and results
   line_monitor monitor [8];
@@ -100,6 +101,7 @@
       icp_alarm_byte[l] = 0;
       icp_alarm_link[l] = 0;
       record[l] = 0;
+      source[l] = l;
       request_count[l] = 0;
       held_requests[l] = 0;
       delivered_cells[l] = 0;
@@ -128,6 +130,20 @@
     int position;
     entry_t item;
     position = monitor[link].push(value);
+    item.value = value;
+    item.index = 8'(position);
+    item.icp = position >= 7 && {monitor[link].current[0], monitor[link].current[1], monitor[link].current[2],
+                                 monitor[link].current[3]} == 32'h0000000B && monitor[link].current[6][7];
+    item.stuff = position == STUFF_BYTE && monitor[link].stuff_in_progress();
+    item.event_ifsn = 0;
+    item.user = position >= 4 && monitor[link].current[0][7:4] == 4'h0 && monitor[link].current[0][3:0] != 4'h0;
+
+    // a receive side can take the bytes of another link instead of its own, as from a second chip
+    for (int r = 0; r < 8; r++) begin
+      if (r != link && source[r] == link && !alarm[r]) begin
+        line[r].push_back(item);
+      end
+    end
 
     // an alarm can rise on icp_alarm_link at a chosen byte of the next icp cell sent on a link
     if (icp_alarm_byte[link] > 0 && position == icp_alarm_byte[link] && monitor[link].current[6][7]
@@ -149,13 +165,9 @@
       end
       return;
     end
-    item.value = value;
-    item.index = 8'(position);
-    item.icp = position >= 7 && {monitor[link].current[0], monitor[link].current[1], monitor[link].current[2],
-                                 monitor[link].current[3]} == 32'h0000000B && monitor[link].current[6][7];
-    item.stuff = position == STUFF_BYTE && monitor[link].stuff_in_progress();
-    item.event_ifsn = 0;
-    item.user = position >= 4 && monitor[link].current[0][7:4] == 4'h0 && monitor[link].current[0][3:0] != 4'h0;
+    if (source[link] != link) begin
+      return;
+    end
 
     // the lsi in byte 9 shows the first icp cell of a stuff event, whose ifsn in byte 7 still waits in the line
     if (corrupt_event_icp[link] > 0 && position == 9 && monitor[link].stuff_event_starts() && line[link].size() >= 2
