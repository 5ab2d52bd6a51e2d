diff --git a/tb/README.rst b/tb/README.rst
index c2364ea..38a3af0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -415,6 +415,29 @@ list, are made with the chip built at eight groups.
        cycles, at least 880 must be accepted in 100,000 cycles, and no cell
        may be lost or dropped as a full drop (group counter 5).
      - 12 s
+   * - ``+test=fill``
+     - Group 0 on links 0 to 3 and group 1 on links 4 to 7 in loopback, with
+       the watchdog off and the ATM layer sending to both at its full rate.
+       In each of four rounds every link is held on transmit for 1,250 of
+       its requests (20,000 cycles) from byte 20 of a cell that is neither an
+       ICP cell nor the last before one. A link held within a user cell keeps
+       the queue slots of that cell and of the cells assigned to its
+       positions, and the last links held may be sending fillers because the
+       group's next position lies on a held link. Beside the 12 cells that
+       may wait for a position, the two groups then ask for more than the 36
+       slots of the transmit queue, which fills. Once the chip has
+       accepted no cell for 3,000 cycles, the cells sent less the user cells
+       carried must be exactly 54 with two groups built (the 36 slots and 9
+       cells of each group in the transmit cell buffer), and 48 with eight,
+       because each of the six groups without cells keeps its reserved
+       buffer slot. The count must be the same in every round, and the two
+       groups' shares are only printed. No cell may be lost or come out of
+       order, and the group counters must match. A queue slot that is never
+       returned, or a group count that is not decremented when a slot
+       returns, lowers the count in the next round, even for slot 35, which
+       the mover takes last. Held at a cell boundary instead, a link had not
+       yet begun its next cell, and the count stopped at 49.
+     - 7 s
    * - ``+test=tx_lag``
      - Group 1 on links 2, 4 and 6, with the framer's transmit requests in
        a varying order and never more than two cells apart. Once every link
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index 9c54c70..ddae470 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -385,6 +385,7 @@ module ima_chip_tb;
       "reserve": return 8_000_000;
       "tx_clav": return 8_000_000;
       "spread": return 14_000_000;
+      "fill": return 10_000_000;
       default: return 1_000_000;
     endcase
   endfunction
@@ -3290,6 +3291,124 @@ module ima_chip_tb;
     framer.alarm[0] = 0;
   endtask
 
+  // transmit queue filled to all its slots by two groups of four links, in rounds. each group reserves its four active
+  // links plus two slots, and beyond that it is admitted while a slot is free and fewer than 12 of its cells wait for a
+  // position. a link held within a user cell keeps the slot of that cell and of the cells assigned to its positions,
+  // so the two groups ask for more than the 36 slots there are. held at a cell boundary instead, a link of eight in
+  // the framer's rotation has not yet begun its next cell, and the count stopped at 49. the transmit cell buffer then
+  // holds 9 cells of each group, less one slot for every other group built, which keeps the slot it reserves:
+  // 36 + 18 = 54 cells inside the chip with two groups, 36 + 12 = 48 with eight.
+  localparam int FILL_ROUNDS = 4;
+  localparam int FILL_QUEUE_SLOTS = 36;
+  localparam int FILL_BUFFER_SLOTS = 18;
+  localparam int FILL_HOLD = 1_250;
+  localparam int FILL_HOLD_BYTE = 20;
+  localparam int FILL_QUIET = 3_000;
+
+  task automatic run_fill();
+    int min_links [MAX_GROUPS] = '{default: 1};
+    bit held [8];
+    int group_cells [2];
+    int expected;
+    int first_total;
+    int total;
+    int pending;
+    int sent;
+    int last_sent;
+    int quiet;
+    int start;
+    power_up();
+    for (int l = 0; l < 8; l++) begin
+      link_group[l] = l / 4;
+    end
+    framer.rotation = '{0, 1, 2, 3, 4, 5, 6, 7};
+    atm.foreign_share = 0;
+    atm.tx_gap = 0;
+    // the receive cursors wait on the held links for longer than the watchdog period, so it is off
+    configure(0, min_links, 0, 120);
+    wait_operational(0, 700_000);
+    wait_operational(1, 300_000);
+    for (int l = 0; l < 8; l++) begin
+      wait_link_active(l, 300_000);
+    end
+    offer_all(0);
+    atm.offer[0] = 1;
+    atm.offer[1] = 1;
+    wait_traffic(0, 20, frame_cycles(8));
+    wait_traffic(1, 20, frame_cycles(8));
+    cycles(20_000);
+
+    expected = FILL_QUEUE_SLOTS + FILL_BUFFER_SLOTS - (groups_built - 2);
+    first_total = -1;
+    for (int round = 0; round < FILL_ROUNDS; round++) begin
+      // every link held at byte 20 of a cell that is neither an icp cell nor the last before one, for the same number
+      // of its requests, so that the links keep their distances. the last links held may be sending fillers, because
+      // the group's next position lies on a held link, which costs the group a slot each.
+      for (int l = 0; l < 8; l++) begin
+        held[l] = 0;
+      end
+      pending = 8;
+      start = clk_count;
+      while (pending > 0 && clk_count - start < 8 * CELL_BYTES * 16) begin
+        @(posedge clk_source);
+        for (int l = 0; l < 8; l++) begin
+          if (!held[l] && framer.monitor[l].state == 2 && framer.monitor[l].index == FILL_HOLD_BYTE
+              && framer.monitor[l].cells_since_icp < FRAME_LEN - 2) begin
+            framer.tx_hold[l] = FILL_HOLD;
+            held[l] = 1;
+            pending--;
+          end
+        end
+      end
+      check(pending == 0, $sformatf("round %0d: %0d links not held", round, pending));
+
+      // the chip stops accepting once the queue and the cell buffer are full
+      last_sent = -1;
+      quiet = 0;
+      start = clk_count;
+      while (quiet < FILL_QUIET && clk_count - start < 30_000) begin
+        cycles(100);
+        sent = atm.cells_sent[0] + atm.cells_sent[1];
+        quiet = sent == last_sent ? quiet + 100 : 0;
+        last_sent = sent;
+      end
+      total = 0;
+      for (int g = 0; g < 2; g++) begin
+        group_cells[g] = atm.cells_sent[g];
+        for (int l = 4 * g; l < 4 * g + 4; l++) begin
+          group_cells[g] -= framer.monitor[l].count[KIND_USER];
+        end
+        total += group_cells[g];
+      end
+      pending = 0;
+      for (int l = 0; l < 8; l++) begin
+        pending += int'(framer.tx_hold[l] == 0);
+      end
+      $display("%0t fill round %0d: %0d cells inside the chip, %0d of group 0 and %0d of group 1, %0d expected", $time, round,
+               total, group_cells[0], group_cells[1], expected);
+      check(quiet >= FILL_QUIET && pending == 0, $sformatf("round %0d: the chip still accepted cells after %0d cycles, or %0d links were released",
+            round, clk_count - start, pending));
+      check(total == expected, $sformatf("round %0d: %0d cells inside the chip with every link held, %0d expected", round, total, expected));
+      check(first_total < 0 || total == first_total, $sformatf("round %0d: %0d cells inside the chip, %0d in the first round", round, total,
+            first_total));
+      if (first_total < 0) begin
+        first_total = total;
+      end
+
+      // the holds run out and the chip drains
+      while (framer.tx_hold[0] > 0 || framer.tx_hold[1] > 0 || framer.tx_hold[2] > 0 || framer.tx_hold[3] > 0
+             || framer.tx_hold[4] > 0 || framer.tx_hold[5] > 0 || framer.tx_hold[6] > 0 || framer.tx_hold[7] > 0) begin
+        cycles(100);
+      end
+      cycles(15_000);
+    end
+
+    drain(40_000);
+    for (int g = 0; g < 2; g++) begin
+      check_group_counters(g);
+    end
+  endtask
+
   // resets
   task automatic restart(int min_links [MAX_GROUPS]);
     for (int l = 0; l < 8; l++) begin
@@ -3467,6 +3586,7 @@ module ima_chip_tb;
       "delay": run_delay();
       "resets": run_resets();
       "queue": run_queue();
+      "fill": run_fill();
       "stuff": run_stuff();
       "lods": run_lods();
       "rejoin": run_rejoin();
