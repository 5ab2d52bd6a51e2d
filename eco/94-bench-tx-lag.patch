diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,9 +29,13 @@
        number of consecutive received cells. It counts the transmit requests
        that a hold suppressed. An alarm can also rise on a link at a chosen
        byte of the next ICP cell that another link, or the same one, sends.
-       that a hold suppressed. It can record the bytes of a link and later
-       deliver them in place of those waiting in its queue. A link's receive
-       side can take the bytes that another link sends instead of its own.
+       It can record the bytes of a link and later deliver them in place of
+       those waiting in its queue. A link's receive side can take the bytes
+       that another link sends instead of its own. Its transmit requests can
+       also take a varying order, in which each cycle serves the link that
+       trails its own set lead in requests furthest, ties broken at random, so
+       a link whose lead is raised takes every request until it is that far
+       ahead of the others.
    * - ``line_monitor``
      - Decodes each link's transmit line: HEC delineation, descrambling,
        OAM label, CRC-10, filler bytes, ICP offset, link ID, IMA ID and fixed
@@ -44,6 +48,9 @@
        position assigned before the removal or in a frame after an ICP cell
        of the link, sent at a position assigned since, that reported it
        active.
+       While the bench counts the positions of a link, an idle cell takes
+       none and the frame goes on across it, so a frame short of a cell fails
+       even where the link also sent idle cells.
    * - ``icp_history``
      - The last ICP cell of each group, by IMA ID, over all the group's
        links in the order the cells leave the chip. Octets 12 to 49 (payload
@@ -393,6 +400,20 @@
        cycles, at least 880 must be accepted in 100,000 cycles, and no cell
        may be lost or dropped as a full drop (group counter 5).
      - 12 s
+   * - ``+test=tx_lag``
+     - Group 1 on links 2, 4 and 6, with the framer's transmit requests in
+       a varying order and never more than two cells apart. Once every link
+       is active, links 2 and 6 run two cells ahead of link 4 in requests,
+       and link 4 leaves the group for 4,000 cycles and is added again, so
+       that it takes up the group's next position at once. Only cells that
+       link 4 carried around its removal may be lost. Once it is active again
+       and carries user cells, link 4 runs two cells ahead of links 2 and 6
+       for two frames, which puts its positions four or five cells ahead of
+       theirs, unless the chip holds it back with idle cells. Every frame of
+       every link, at least three on each, must then hold 128 cells, with
+       idle cells taking no position, the cells must come out in order with
+       none lost, and the user cells must keep the reference transmit order.
+     - 12 s
    * - ``+test=reserve``
      - Group 0 on links 0 to 2 and group 1 on links 3 and 4, with the ATM
        layer at its full rate. Group 1 is paced to 260 cells per 100,000
diff --git a/tb/ima_bench_pkg.sv b/tb/ima_bench_pkg.sv
--- a/tb/ima_bench_pkg.sv
+++ b/tb/ima_bench_pkg.sv
@@ -405,10 +405,14 @@
     int early_users;
     longint last_early;
     bit carried_when_left [longint];
+    bit counting;
+    int counted_icps;
 
     function new(int number, icp_history shared);
       link = number;
       history = shared;
+      counting = 0;
+      counted_icps = 0;
       awaiting = 0;
       early_users = 0;
       last_early = -1;
@@ -481,6 +485,13 @@
       end
     endfunction
 
+    // from the next icp cell on, idle cells take no position, so the frames are checked across them
+    function void count_positions();
+      counting = 1;
+      icp_seen = 0;
+      next_position = -1;
+    endfunction
+
     function void log_position(int kind, logic [7:0] payload [48]);
       if (!icp_seen || next_position < 0 || kind == KIND_STUFF || kind == KIND_IDLE) begin
         return;
@@ -594,7 +605,11 @@
         end
       end else if (header == 32'h00000001) begin
         kind = KIND_IDLE;
-        icp_seen = 0;
+        if (counting) begin
+          cells_since_icp--;
+        end else begin
+          icp_seen = 0;
+        end
       end else if (header[31:28] == 4'h0 && header[27:24] != 4'h0) begin
         kind = KIND_USER;
         carried[{payload[0], payload[1], payload[2], payload[3], payload[4]}] = 1;
@@ -606,7 +621,9 @@
         end
       end
       if (kind == KIND_IDLE) begin
-        next_position = -1;
+        if (!counting) begin
+          next_position = -1;
+        end
       end else if (kind != KIND_ICP) begin
         log_position(kind, payload);
       end
@@ -693,6 +710,8 @@
         end
         if (cells_since_icp != FRAME_LEN) begin
           format_error($sformatf("icp %0d cells after the last one", cells_since_icp));
+        end else if (counting) begin
+          counted_icps++;
         end
       end
       if (kind == KIND_ICP) begin
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -381,6 +381,7 @@
       "rejoin": return 7_000_000;
       "restart": return 20_000_000;
       "rate": return 10_000_000;
+      "tx_lag": return 8_000_000;
       "reserve": return 8_000_000;
       "tx_clav": return 8_000_000;
       default: return 1_000_000;
@@ -953,6 +954,134 @@
                     board.lost[0] - lost_before, value - drops_before));
   endtask
 
+  // group 1 on links 2, 4 and 6, the framer's transmit requests in a varying order and at most two cells apart. link 4
+  // leaves and is added again while it trails the others by two cells, so it takes up the group's next position at once.
+  // it then runs two cells ahead of them, which puts its positions about four cells ahead of theirs.
+  localparam int LAG_GROUP = 1;
+  localparam int LAG_LEAD = 2 * CELL_BYTES - 1;
+
+  task automatic run_tx_lag();
+    int min_links [MAX_GROUPS] = '{default: 1};
+    int members [3] = '{2, 4, 6};
+    bit carried_before [longint];
+    bit excused [longint];
+    int lost_before;
+    int received_before;
+    int users_before;
+    int idles_before;
+    longint lead;
+    longint slowest;
+    int start;
+    int errors;
+    int not_carried;
+    string text;
+    line_monitor lines [$];
+    power_up();
+    foreach (members[k]) begin
+      link_group[members[k]] = LAG_GROUP;
+      framer.delay_bytes[members[k]] = 10 + 20 * k;
+    end
+    framer.rotation = '{2, 4, 6};
+    framer.tx_varying = 1;
+    framer.order_state = seed;
+    configure(0, min_links, 4096, 120);
+    wait_operational(LAG_GROUP, 250_000);
+    offer_all(1);
+    foreach (members[k]) begin
+      wait_link_active(members[k], 150_000);
+    end
+    wait_traffic(LAG_GROUP, 30, 3 * frame_cycles(3));
+    check(board.lost[LAG_GROUP] == 0, $sformatf("group %0d lost %0d cells before link 4 left", LAG_GROUP, board.lost[LAG_GROUP]));
+    foreach (members[k]) begin
+      framer.monitor[members[k]].clear_positions();
+      lines.push_back(framer.monitor[members[k]]);
+    end
+    framer.monitor[2].count_positions();
+    framer.monitor[6].count_positions();
+
+    // link 4 falls two cells behind on transmit and leaves the group for a few of its cells
+    carried_before = framer.monitor[4].carried;
+    framer.tx_ahead[2] = LAG_LEAD;
+    framer.tx_ahead[6] = LAG_LEAD;
+    cycles(2_000);
+    board.loss_allowed[LAG_GROUP] = 1_000_000;
+    set_link(4, -1);
+    framer.monitor[4].await_announcement(6);
+    idles_before = framer.monitor[4].count[KIND_IDLE];
+    cycles(4_000);
+
+    // link 4 has sent its last assigned position and idle cells since, so its positions are counted again from its next
+    // icp cell
+    check(framer.monitor[4].count[KIND_IDLE] > idles_before, "link 4 sent no idle cell while it was out of the group");
+    set_link(4, LAG_GROUP);
+    framer.monitor[4].count_positions();
+    foreach (framer.monitor[4].carried[key]) begin
+      if (!carried_before.exists(key)) begin
+        excused[key] = 1;
+      end
+    end
+    wait_link_active(4, 6 * frame_cycles(3));
+    users_before = framer.monitor[4].count[KIND_USER];
+    start = clk_count;
+    while (framer.monitor[4].count[KIND_USER] == users_before && clk_count - start < 3 * frame_cycles(3)) begin
+      cycles(200);
+    end
+    check(framer.monitor[4].count[KIND_USER] > users_before, "link 4 carries no user cells after it was added again");
+    check(framer.monitor[4].early_users == 0, $sformatf("link 4 carried %0d user cells before it was announced again",
+          framer.monitor[4].early_users));
+    framer.monitor[4].awaiting = 0;
+
+    // only cells that link 4 carried around its removal may be lost
+    not_carried = 0;
+    foreach (board.lost_numbers[LAG_GROUP][k]) begin
+      if (!excused.exists({8'(LAG_GROUP), 32'(board.lost_numbers[LAG_GROUP][k])})
+          && !framer.monitor[4].carried_when_left.exists({8'(LAG_GROUP), 32'(board.lost_numbers[LAG_GROUP][k])})) begin
+        not_carried++;
+      end
+    end
+    $display("%0t link 4 added again and active, %0d cells lost, %0d of them not carried by link 4 while it was out", $time,
+             board.lost[LAG_GROUP], not_carried);
+    check(not_carried == 0, $sformatf("%0d cells lost that link 4 did not carry while it was out", not_carried));
+
+    // link 4 runs two cells ahead
+    lost_before = board.lost[LAG_GROUP];
+    received_before = board.received[LAG_GROUP];
+    framer.tx_ahead[2] = 0;
+    framer.tx_ahead[6] = 0;
+    framer.tx_ahead[4] = LAG_LEAD;
+    idles_before = framer.monitor[4].count[KIND_IDLE];
+    lead = 0;
+    repeat (2 * frame_cycles(3) / 100) begin
+      cycles(100);
+      slowest = framer.monitor[2].next_position < framer.monitor[6].next_position ? framer.monitor[2].next_position
+                                                                                   : framer.monitor[6].next_position;
+      if (slowest >= 0 && framer.monitor[4].next_position >= 0 && framer.monitor[4].next_position - slowest > lead) begin
+        lead = framer.monitor[4].next_position - slowest;
+      end
+    end
+    $display("%0t link 4 ahead for two frames, at most %0d positions: %0d cells received, %0d lost", $time, lead,
+             board.received[LAG_GROUP] - received_before, board.lost[LAG_GROUP] - lost_before);
+    check(lead >= 4 || framer.monitor[4].count[KIND_IDLE] > idles_before,
+          $sformatf("link 4 ran at most %0d positions ahead of links 2 and 6 and sent no idle cell", lead));
+    check(board.received[LAG_GROUP] >= received_before + 300, $sformatf("group %0d passed only %0d cells with link 4 ahead",
+          LAG_GROUP, board.received[LAG_GROUP] - received_before));
+    drain(30_000);
+    check(board.lost[LAG_GROUP] == lost_before, $sformatf("group %0d lost %0d cells with link 4 ahead", LAG_GROUP,
+          board.lost[LAG_GROUP] - lost_before));
+
+    // every link carried every position, and the user cells kept the transmit order
+    foreach (members[k]) begin
+      $display("link %0d: %0d frames counted, %0d idle cells", members[k], framer.monitor[members[k]].counted_icps,
+               framer.monitor[members[k]].count[KIND_IDLE]);
+      check(framer.monitor[members[k]].counted_icps >= 3, $sformatf("link %0d: only %0d frames counted", members[k],
+            framer.monitor[members[k]].counted_icps));
+    end
+    errors = stripe_errors(lines, text);
+    check(errors == 0, $sformatf("transmit order of group %0d with link 4 ahead: %0d cells out of place, first %s", LAG_GROUP,
+          errors, text));
+    check_group_counters(LAG_GROUP);
+  endtask
+
   // group 0 on three links is read rarely and keeps its share of the receive cell buffer full, while group 1 on two
   // links is read as soon as a cell is ready. group 1 must lose no cell.
   localparam int RESERVE_CELLS = 260;
@@ -3208,6 +3337,7 @@
       "rejoin": run_rejoin();
       "restart": run_restart();
       "rate": run_rate();
+      "tx_lag": run_tx_lag();
       "reserve": run_reserve();
       "tx_clav": run_tx_clav();
       default: check(0, $sformatf("no run named %s", test_name));
diff --git a/tb/ima_tb_framer.sv b/tb/ima_tb_framer.sv
--- a/tb/ima_tb_framer.sv
+++ b/tb/ima_tb_framer.sv
@@ -31,6 +31,8 @@
   int delay_bytes [8];
   int skip_period [8];
   int tx_hold [8];
+  bit tx_varying;
+  int tx_ahead [8];
   bit alarm [8];
   bit alarm_request [8];
   bit pause [8];
@@ -64,6 +66,8 @@
   int cycle;
   int request_count [8];
   int held_requests [8];
+  int tx_served [8];
+  int unsigned order_state;
   int delivered_cells [8];
   int delivered_icps [8];
   int request_link [8];
@@ -78,6 +82,7 @@
       delay_bytes[l] = 0;
       skip_period[l] = 0;
       tx_hold[l] = 0;
+      tx_ahead[l] = 0;
       alarm[l] = 0;
       alarm_request[l] = 0;
       pause[l] = 0;
@@ -104,10 +109,13 @@
       source[l] = l;
       request_count[l] = 0;
       held_requests[l] = 0;
+      tx_served[l] = 0;
       delivered_cells[l] = 0;
       delivered_icps[l] = 0;
       request_valid[l] = 0;
     end
+    tx_varying = 0;
+    order_state = 1;
     slot = 0;
     cycle = 0;
     fr_rx_data = 8'h00;
@@ -197,6 +205,30 @@
     return line[link].size() > delay_bytes[link];
   endfunction
 
+  // the varying order serves the link of the rotation that trails its own lead furthest, ties broken at random, so a
+  // link whose lead rises takes every request until it is that far ahead of the others
+  function automatic int varying_link();
+    int least;
+    int pick;
+    int choices [$];
+    least = tx_served[rotation[0]] - tx_ahead[rotation[0]];
+    foreach (rotation[k]) begin
+      if (tx_served[rotation[k]] - tx_ahead[rotation[k]] < least) begin
+        least = tx_served[rotation[k]] - tx_ahead[rotation[k]];
+      end
+    end
+    foreach (rotation[k]) begin
+      if (tx_served[rotation[k]] - tx_ahead[rotation[k]] == least) begin
+        choices.push_back(rotation[k]);
+      end
+    end
+    order_state = order_state * 32'd1664525 + 32'd1013904223;
+    pick = int'(order_state >> 16) % choices.size();
+    pick = choices[pick];
+    tx_served[pick]++;
+    return pick;
+  endfunction
+
   // lines emptied and monitors restarted, while the rotation is empty
   function automatic void clear();
     for (int l = 0; l < 8; l++) begin
@@ -233,6 +265,9 @@
       link = rotation[slot % rotation.size()];
       rx_link = rotation[(slot + rotation.size() / 2) % rotation.size()];
       slot = slot + 1;
+      if (tx_varying) begin
+        link = varying_link();
+      end
       request = 1;
       if (tx_hold[link] > 0) begin
         tx_hold[link]--;
