diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -293,10 +293,19 @@ Runs
    * - ``+test=queue``
      - Group 0 on link 0 and group 1 on link 1. Each link in turn is held on
        transmit for 6,000 cycles, twice, while the other group must pass at
-       least 15 cells. The held group must then have exactly 24 cells
-       inside the chip (the 9 that a group may hold in the transmit cell
-       buffer, the reservation of one link plus two, and 12 beyond it), the same in every round, so that a queue slot that is
-       not returned or returned to the wrong group shows. Then WATCHDOG is
+       least 15 cells. A hold starts at a cell boundary of the link two cells
+       or more before its next ICP cell. The held group must then have
+       exactly 23 cells inside the chip, the same in every round: the 9 that
+       a group may hold in the transmit cell buffer, the 12 that may wait for
+       a position beyond its reservation, and two in its link's engine. The
+       framer requests each byte three cycles before it takes it, so when
+       the hold starts the link has begun its next cell, which keeps its
+       queue slot, and the engine has been handed the cell after it. A
+       one-link group assigns no other position. A wrong limit changes the
+       count, and so do queue slots returned to the wrong group at every
+       return. Slots that are never returned change it only once about 20
+       are lost, because the cap on waiting cells, not the free slots, stops
+       the held group, and the other group gives up its slots. Then WATCHDOG is
        set to 64 cycles for 10,000 cycles, which must skip no position (group
        counter 7 stays 0) and lose no cell while both links deliver their
        bytes. Every fifth cell sent meanwhile is cut short, so each group
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -3113,6 +3113,9 @@ module ima_chip_tb;
   // transmit queue filled by a held link; a group holds at most 9 cells of the transmit cell buffer
   localparam int SHORT_BURST = 40;
   localparam int TX_GROUP_LIMIT = 9;
+  // cells of a group beyond its reservation that may wait for a position
+  localparam int TX_WAITING_CAP = 12;
+  localparam int HELD_ENGINE_CELLS = 2;
 
   task automatic run_queue();
     int min_links [MAX_GROUPS] = '{default: 1};
@@ -3142,16 +3145,21 @@ module ima_chip_tb;
       held_link = round % 2;
       flowing = 1 - held_link;
       received_before = board.received[flowing];
+      // held at a cell boundary two cells or more before its next icp cell, which would take no queue slot
       line_cells = framer.monitor[held_link].cells_in_sync;
-      while (framer.monitor[held_link].cells_in_sync == line_cells) begin
+      while (framer.monitor[held_link].cells_in_sync == line_cells
+             || framer.monitor[held_link].cells_since_icp >= FRAME_LEN - 2) begin
         @(posedge clk_source);
       end
       framer.tx_hold[held_link] = 3000;
       cycles(5_500);
       held = atm.cells_sent[held_link] - framer.monitor[held_link].count[KIND_USER];
       $display("%0t round %0d: %0d cells of group %0d inside the chip while link %0d is held", $time, round, held, held_link, held_link);
-      // its share of the cell buffer, two reserved slots and one for its link, and twelve beyond the reservation
-      check(held == TX_GROUP_LIMIT + 15, $sformatf("round %0d: group %0d held %0d cells, %0d expected", round, held_link, held, TX_GROUP_LIMIT + 15));
+      // the framer requests three cycles ahead of the bytes seen, so the link has started its next cell, and its
+      // engine holds that cell and the one after it. a one-link group assigns no position beyond these two.
+      check(held == TX_GROUP_LIMIT + TX_WAITING_CAP + HELD_ENGINE_CELLS,
+            $sformatf("round %0d: group %0d held %0d cells, %0d expected", round, held_link, held,
+                      TX_GROUP_LIMIT + TX_WAITING_CAP + HELD_ENGINE_CELLS));
       check(board.received[flowing] >= received_before + 15,
             $sformatf("round %0d: group %0d passed %0d cells while link %0d was held", round, flowing, board.received[flowing] - received_before, held_link));
       cycles(10_000);
