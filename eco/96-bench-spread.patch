diff --git a/tb/README.rst b/tb/README.rst
index fdd9294..1b64551 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,7 +35,9 @@ Models
        also take a varying order, in which each cycle serves the link that
        trails its own set lead in requests furthest, ties broken at random, so
        a link whose lead is raised takes every request until it is that far
-       ahead of the others.
+       ahead of the others. With a spread set, each cycle serves a link picked
+       at random among those less than the spread ahead of the link furthest
+       behind.
    * - ``line_monitor``
      - Decodes each link's transmit line: HEC delineation, descrambling,
        OAM label, CRC-10, filler bytes, ICP offset, link ID, IMA ID and fixed
@@ -76,7 +78,11 @@ Models
        device, and send a burst of one-byte cells to a group, each cut by the
        start of the next. The cells offered to a group can be paced to a
        number per 100,000 cycles. Its transmit pins can be left to the
-       bench, which drives them in ``tx_clav``.
+       bench, which drives them in ``tx_clav``. It can also start a group's
+       next cell right after the last byte of its current one, without a new
+       selection, when a poll sampled with or after that cell's start has
+       answered ``utp_tx_clav`` = 1, and it counts the polls of each group
+       answered 0.
    * - ``ima_tb_phy``
      - A second PHY device on the same bus at address 20, which takes and
        sends its own cells.
@@ -422,6 +428,28 @@ list, are made with the chip built at eight groups.
        full. Over 200,000 cycles group 1 must receive at least 500 cells and
        lose none, with its full-drop counter unchanged.
      - 11 s
+   * - ``+test=spread``
+     - Group 0 on all eight links in loopback, with the framer's transmit
+       requests in a random order with a spread of 53, so that the links'
+       cell boundaries lie anywhere within a cell of each other. The ATM layer
+       polls the group addresses and the vacant one in turn. Once every link
+       is active it sends to group 0 at its full rate, each cell right after
+       the last while the group's last poll since that cell's start answered
+       1, and takes every announced cell at once. Over 250,000 cycles from
+       150,000 cycles after the offer starts the run prints
+       ``FIGURE rx_cells_per_100k_cycles_spread``, which must be at least 850,
+       with the cells and fillers of each link and the share of the group's
+       polls answered 0. Every cell lost must be a full drop (group counter
+       5), none may come out of order and the group counters must match.
+       ``tests/groups/run.sh`` runs it on four seeds at two groups and six at
+       eight. While the transmit queue counted a group's cells already
+       assigned to links' positions against its 12 slots beyond the
+       reservation, seeds 9, 15, 16 and 17 gave 822.8, 811.6, 778.8 and 770.4
+       at two groups, and seeds 9, 14, 19 and 25 gave 750.4, 689.6, 645.6 and
+       680.8 at eight, with most fillers on links 5 to 7. Counting only the
+       cells that wait for a position, seeds 1 to 26 gave 925.2 or 925.6 at
+       both, with no filler in the window.
+     - 18 s, 24 s at eight groups
 
 The run below needs eight groups built as well, because with two groups
 every group can always take 9 slots of the transmit cell buffer. It is not in
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index 5f4e7fd..98701bf 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -384,6 +384,7 @@ module ima_chip_tb;
       "tx_lag": return 8_000_000;
       "reserve": return 8_000_000;
       "tx_clav": return 8_000_000;
+      "spread": return 14_000_000;
       default: return 1_000_000;
     endcase
   endfunction
@@ -1146,6 +1147,89 @@ module ima_chip_tb;
                     value - drops_before));
   endtask
 
+  // all eight links of group 0 with the framer's transmit requests at random up to a cell apart, so that the links'
+  // cell boundaries lie anywhere within a cell of each other. the atm layer sends a group's cells back to back while
+  // its polls since the start of each cell answer 1, and takes every cell announced at once.
+  localparam int SPREAD_BYTES = CELL_BYTES;
+  localparam int SPREAD_SETTLE = 150_000;
+  localparam int SPREAD_WINDOW = 250_000;
+
+  task automatic run_spread();
+    int min_links [MAX_GROUPS] = '{default: 1};
+    int cells_before [8];
+    int fillers_before [8];
+    int polls_before;
+    int refusals_before;
+    int sent_before;
+    int received_before;
+    int polls;
+    int refusals;
+    int accepted;
+    int delivered;
+    real figure;
+    logic [31:0] drops;
+    power_up();
+    for (int l = 0; l < 8; l++) begin
+      link_group[l] = 0;
+    end
+    framer.rotation = '{0, 1, 2, 3, 4, 5, 6, 7};
+    framer.tx_varying = 1;
+    framer.tx_spread = SPREAD_BYTES;
+    framer.order_state = seed;
+    atm.foreign_share = 0;
+    atm.tx_gap = 0;
+    atm.tx_follow = 1;
+    configure(0, min_links, 4096, 120);
+
+    // the group addresses and the vacant one, one a cycle
+    atm.poll_list.delete();
+    for (int g = 0; g < groups_built; g++) begin
+      atm.poll_list.push_back(g);
+    end
+    atm.poll_list.push_back(atm.vacant_address);
+    wait_operational(0, 700_000);
+    for (int l = 0; l < 8; l++) begin
+      wait_link_active(l, 300_000);
+    end
+
+    // the receive port takes fewer cells than the links carry, so the merge may drop cells whole as full drops
+    board.loss_allowed[0] = 1_000_000;
+    offer_all(1);
+    cycles(SPREAD_SETTLE);
+
+    // measured window
+    for (int l = 0; l < 8; l++) begin
+      cells_before[l] = framer.monitor[l].cells_in_sync;
+      fillers_before[l] = framer.monitor[l].count[KIND_FILLER];
+    end
+    polls_before = atm.tx_polls[0];
+    refusals_before = atm.tx_refusals[0];
+    sent_before = atm.cells_sent[0];
+    received_before = board.received[0];
+    cycles(SPREAD_WINDOW);
+    accepted = atm.cells_sent[0] - sent_before;
+    delivered = board.received[0] - received_before;
+    polls = atm.tx_polls[0] - polls_before;
+    refusals = atm.tx_refusals[0] - refusals_before;
+    figure = real'(delivered) * 100_000.0 / real'(SPREAD_WINDOW);
+    for (int l = 0; l < 8; l++) begin
+      $display("link %0d: %0d cells, %0d fillers in the window", l, framer.monitor[l].cells_in_sync - cells_before[l],
+               framer.monitor[l].count[KIND_FILLER] - fillers_before[l]);
+    end
+    $display("%0t spread: %0d cells accepted and %0d delivered in %0d cycles, utp_tx_clav 0 in %0d of %0d polls of group 0 (%0.1f%%)",
+             $time, accepted, delivered, SPREAD_WINDOW, refusals, polls, 100.0 * real'(refusals) / real'(polls > 0 ? polls : 1));
+    $display("FIGURE rx_cells_per_100k_cycles_spread %0.1f with %0d groups built, seed %0d", figure, groups_built, seed);
+    check(figure >= 850.0, $sformatf("throughput %0.1f cells per 100,000 cycles with the links a cell apart and %0d groups built, at least 850 required",
+          figure, groups_built));
+
+    // every cell lost is a full drop of the merge
+    drain(30_000);
+    read_counter(128 + GROUP_RX_DROP_FULL, drops);
+    $display("%0t spread: %0d cells lost, %0d full drops", $time, board.lost[0], drops);
+    check(board.lost[0] == int'(drops), $sformatf("group 0 lost %0d cells and counted %0d full drops", board.lost[0], drops));
+    check_group_counters(0);
+  endtask
+
   // transmit pins driven by the bench for tx_clav: any address may be polled at any edge, and a cell may go to every
   // group whose last poll answered 1
   localparam int CLAV_BASE = 23;
@@ -3383,6 +3467,7 @@ module ima_chip_tb;
       "tx_lag": run_tx_lag();
       "reserve": run_reserve();
       "tx_clav": run_tx_clav();
+      "spread": run_spread();
       default: check(0, $sformatf("no run named %s", test_name));
     endcase
     finish_run();
diff --git a/tb/ima_tb_atm.sv b/tb/ima_tb_atm.sv
index b33cd83..668c64a 100644
--- a/tb/ima_tb_atm.sv
+++ b/tb/ima_tb_atm.sv
@@ -35,6 +35,7 @@ module ima_tb_atm
   int foreign_share;
   int pause_rate;
   int tx_gap;
+  bit tx_follow;
   int short_period;
   int short_burst [8];
   bit offer [8];
@@ -58,6 +59,8 @@ module ima_tb_atm
   int cells_taken [8];
   int short_sent [8];
   int rx_cells_total;
+  int tx_polls [8];
+  int tx_refusals [8];
   real pace_next [8];
 
   // poll state, per address
@@ -87,6 +90,7 @@ module ima_tb_atm
   bit tx_burst;
   bit tx_force_foreign;
   int tx_cells;
+  int tx_last_edge;
   int foreign_turn;
   int foreign_rx_turn;
 
@@ -119,6 +123,7 @@ module ima_tb_atm
     foreign_share = 8;
     pause_rate = 0;
     tx_gap = 16;
+    tx_follow = 0;
     short_period = 0;
     quiet = 0;
     bench_tx = 0;
@@ -146,6 +151,8 @@ module ima_tb_atm
       short_burst[g] = 0;
       pace_ns[g] = 0.0;
       pace_next[g] = 0.0;
+      tx_polls[g] = 0;
+      tx_refusals[g] = 0;
     end
     tx_poll_index = 0;
     rx_poll_index = 0;
@@ -164,6 +171,7 @@ module ima_tb_atm
     tx_burst = 0;
     tx_force_foreign = 0;
     tx_cells = 0;
+    tx_last_edge = -2;
     rx_turn = 0;
     foreign_turn = 0;
     foreign_rx_turn = 0;
@@ -228,8 +236,14 @@ module ima_tb_atm
         if (sample_tx_clav !== 1'b1) begin
           error("tx clav of the other phy device is overdriven");
         end
-      end else if (edge_count - 2 >= tx_trust_after[address] && !quiet) begin
-        tx_room[address] = sample_tx_clav === 1'b1;
+      end else if (!quiet) begin
+        if (is_chip(address)) begin
+          tx_polls[address - base]++;
+          tx_refusals[address - base] += int'(sample_tx_clav !== 1'b1);
+        end
+        if (edge_count - 2 >= tx_trust_after[address]) begin
+          tx_room[address] = sample_tx_clav === 1'b1;
+        end
       end
     end
     address = rx_poll_pipe[1];
@@ -294,6 +308,15 @@ module ima_tb_atm
     return -1;
   endfunction
 
+  // a whole cell of a group follows the group's last one without a new selection, when a poll sampled with or after
+  // the start of that cell has answered 1
+  function automatic bit follows();
+    int g;
+    g = tx_target - base;
+    return tx_follow && running && !bench_tx && !quiet && tx_last_edge == edge_count - 1 && is_chip(tx_target)
+           && offer[g] && tx_room[tx_target] && pace_ns[g] == 0.0;
+  endfunction
+
   function automatic int pick_rx();
     for (int k = 0; k < groups; k++) begin
       int g;
@@ -406,12 +429,22 @@ module ima_tb_atm
     rx_enable = 1'b1;
 
     // transmit transfer
-    if (tx_state == 0 && running && !bench_tx && edge_count >= tx_idle_until) begin
+    if (tx_state == 0 && follows()) begin
+      start_chip_cell(tx_target - base);
+      tx_room[tx_target] = 0;
+      tx_trust_after[tx_target] = edge_count;
+      tx_enable = 1'b0;
+      tx_start = 1'b1;
+      tx_value = cell_byte(tx_cell, 0);
+      tx_byte = 1;
+      tx_state = 2;
+    end else if (tx_state == 0 && running && !bench_tx && edge_count >= tx_idle_until) begin
       tx_target = pick_tx();
       if (tx_target >= 0) begin
         tx_poll = tx_target;
         tx_room[tx_target] = 0;
-        tx_trust_after[tx_target] = edge_count + GUARD;
+        // a follower trusts the answer to an address sampled with the start, the others leave a margin
+        tx_trust_after[tx_target] = edge_count + (tx_follow ? 1 : GUARD);
         if (tx_target == foreign_address) begin
           tx_cell = foreign_cell(foreign_sent);
           foreign_sent++;
@@ -452,6 +485,7 @@ module ima_tb_atm
       if (tx_byte == CELL_BYTES) begin
         tx_state = 0;
         tx_idle_until = tx_target == foreign_address ? 0 : edge_count + 1 + tx_gap;
+        tx_last_edge = edge_count;
       end
     end
 
diff --git a/tb/ima_tb_framer.sv b/tb/ima_tb_framer.sv
index e8c5ce1..20084d5 100644
--- a/tb/ima_tb_framer.sv
+++ b/tb/ima_tb_framer.sv
@@ -32,6 +32,7 @@ module ima_tb_framer
   int skip_period [8];
   int tx_hold [8];
   bit tx_varying;
+  int tx_spread;
   int tx_ahead [8];
   bit alarm [8];
   bit alarm_request [8];
@@ -115,6 +116,7 @@ module ima_tb_framer
       request_valid[l] = 0;
     end
     tx_varying = 0;
+    tx_spread = 1;
     order_state = 1;
     slot = 0;
     cycle = 0;
@@ -206,7 +208,8 @@ module ima_tb_framer
   endfunction
 
   // the varying order serves the link of the rotation that trails its own lead furthest, ties broken at random, so a
-  // link whose lead rises takes every request until it is that far ahead of the others
+  // link whose lead rises takes every request until it is that far ahead of the others. a spread above 1 picks at
+  // random among the links less than tx_spread requests ahead of that link.
   function automatic int varying_link();
     int least;
     int pick;
@@ -218,7 +221,7 @@ module ima_tb_framer
       end
     end
     foreach (rotation[k]) begin
-      if (tx_served[rotation[k]] - tx_ahead[rotation[k]] == least) begin
+      if (tx_served[rotation[k]] - tx_ahead[rotation[k]] < least + tx_spread) begin
         choices.push_back(rotation[k]);
       end
     end
