diff --git a/rtl/ima_core.sv b/rtl/ima_core.sv
index 921c3bb..1b002dd 100644
--- a/rtl/ima_core.sv
+++ b/rtl/ima_core.sv
@@ -401,7 +401,11 @@ module ima_core
   );
 
   logic                         tcb_start;
+  logic                         tcb_claim;
+  logic [2:0]                   tcb_claim_group;
   logic [MAX_GROUPS-1:0]        tcb_space_second;
+  logic [MAX_GROUPS-1:0]        tcb_space_behind;
+  logic [MAX_GROUPS-1:0]        tcb_covered;
   logic                         tq_clear;
   logic [MAX_GROUPS-1:0][NUM_LINKS-1:0] tx_announced;
 
@@ -426,8 +430,12 @@ module ima_core
     .tcb_commit      (tcb_commit),
     .tcb_abort       (tcb_abort),
     .tcb_short       (tcb_short),
+    .tcb_claim       (tcb_claim),
+    .tcb_claim_group (tcb_claim_group),
     .tcb_space       (tcb_space),
-    .tcb_space_second(tcb_space_second)
+    .tcb_space_second(tcb_space_second),
+    .tcb_space_behind(tcb_space_behind),
+    .tcb_covered     (tcb_covered)
   );
 
   ima_tx_queue #(
@@ -447,8 +455,12 @@ module ima_core
     .tcb_commit      (tcb_commit),
     .tcb_abort       (tcb_abort),
     .tcb_short       (tcb_short),
+    .tcb_claim       (tcb_claim),
+    .tcb_claim_group (tcb_claim_group),
     .tcb_space       (tcb_space),
     .tcb_space_second(tcb_space_second),
+    .tcb_space_behind(tcb_space_behind),
+    .tcb_covered     (tcb_covered),
     .cfg_link_en     (cfg_link_en),
     .cfg_link_group  (cfg_link_group),
     .lk_tx_active    (lk_tx_active),
diff --git a/rtl/ima_tx_queue.sv b/rtl/ima_tx_queue.sv
index 27118f3..a11d6af 100644
--- a/rtl/ima_tx_queue.sv
+++ b/rtl/ima_tx_queue.sv
@@ -17,8 +17,12 @@ module ima_tx_queue
   input logic                      tcb_commit,
   input logic                      tcb_abort,
   input logic                      tcb_short,
+  input logic                      tcb_claim,
+  input logic [2:0]                tcb_claim_group,
   output logic [MAX_GROUPS-1:0]    tcb_space,
   output logic [MAX_GROUPS-1:0]    tcb_space_second,
+  output logic [MAX_GROUPS-1:0]    tcb_space_behind,
+  output logic [MAX_GROUPS-1:0]    tcb_covered,
   input logic [NUM_LINKS-1:0]      cfg_link_en,
   input logic [NUM_LINKS-1:0][2:0] cfg_link_group,
   input logic [NUM_LINKS-1:0]      lk_tx_active,
@@ -119,17 +123,27 @@ module ima_tx_queue
   logic [NUM_GROUPS-1:0][3:0]       freed_count;
   logic [NUM_GROUPS-1:0][3:0]       read_gray_utp;
   logic [NUM_GROUPS-1:0][15:0][4:0] order;
+  logic [NUM_GROUPS-1:0]            claim;
+  logic [NUM_GROUPS-1:0]            release_cell;
   logic [NUM_GROUPS-1:0][3:0]       held;
-  logic [NUM_GROUPS-1:0][3:0]       owed;
-  logic [5:0]                       owed_total;
+  logic [NUM_GROUPS-1:0][3:0]       held_start;
+  logic [NUM_GROUPS-1:0][3:0]       held_poll;
+  logic [MAX_GROUPS-1:0]            covered;
+  logic [NUM_GROUPS-1:0]            covered_start;
+  logic [NUM_GROUPS-1:0]            covered_poll;
+  logic [3:0]                       covered_count;
+  logic [3:0]                       covered_start_count;
+  logic [5:0]                       pending_count;
+  logic [MAX_GROUPS-1:0]            start_room;
   logic [BUFFER_SLOTS-1:0]          slot_free;
   logic [BUFFER_SLOTS-1:0]          slot_taken;
   logic [BUFFER_SLOTS-1:0]          slot_released;
   logic [4:0]                       first_free;
   logic [4:0]                       free_count;
+  logic [5:0]                       free_start;
+  logic                             spare_one;
+  logic                             spare_two;
   logic [4:0]                       fill_slot;
-  logic [NUM_GROUPS-1:0]            space;
-  logic [NUM_GROUPS-1:0]            space_second;
   logic                             in_progress;
   logic                             accept;
   logic [2:0]                       progress_group;
@@ -137,6 +151,7 @@ module ima_tx_queue
   logic                             commit;
   logic                             start_accept;
   logic                             fill_kept;
+  logic                             take_over;
 
   logic [NUM_GROUPS-1:0][3:0] read_count;
   logic [NUM_GROUPS-1:0][3:0] read_gray;
@@ -151,44 +166,63 @@ module ima_tx_queue
     .q     (read_gray_utp)
   );
 
+  function automatic logic [4:0] count_slots(input logic [BUFFER_SLOTS-1:0] slots);
+    count_slots = '0;
+    for (int i = 0; i < BUFFER_SLOTS; i++) begin
+      count_slots = count_slots + 5'(slots[i]);
+    end
+  endfunction
+
+  function automatic logic [3:0] count_groups(input logic [NUM_GROUPS-1:0] groups);
+    count_groups = '0;
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      count_groups = count_groups + 4'(groups[g]);
+    end
+  endfunction
+
   always_comb begin
     first_free = '0;
-    free_count = '0;
     for (int i = BUFFER_SLOTS - 1; i >= 0; i--) begin
       if (slot_free[i]) begin
         first_free = 5'(i);
       end
-      free_count = free_count + 5'(slot_free[i]);
     end
+    free_count = count_slots(slot_free);
   end
 
-  // a group has room for a further cell while it stays within its limit and the free slots less that
-  // cell still cover the reservations that the other groups have not used
+  // a group is covered by its reserved slot while it holds no cell, and otherwise by a claim, which a poll
+  // answered with clav high records and the group's next start consumes. the free slots cover every
+  // covered group at every edge, so only the start of a group that is not covered can be refused
+  assign commit = tcb_commit && in_progress && accept;
+  assign fill_kept = in_progress && accept && !commit;
+  assign take_over = tcb_start && fill_kept;
+
   always_comb begin
-    owed_total = '0;
+    covered = '0;
     for (int g = 0; g < NUM_GROUPS; g++) begin
-      held[g] = write_count[g] - freed_count[g];
-      if (in_progress && accept && progress_group == 3'(g)) begin
-        held[g] = held[g] + 4'd1;
-      end
-      owed[g] = held[g] < 4'(BUFFER_RESERVE) ? 4'(BUFFER_RESERVE) - held[g] : 4'd0;
-      owed_total = owed_total + 6'(owed[g]);
+      held[g] = write_count[g] - freed_count[g] + 4'(in_progress && accept && progress_group == 3'(g));
+      covered[g] = held[g] < 4'(BUFFER_RESERVE) || claim[g];
     end
-    tcb_space = '0;
-    tcb_space_second = '0;
+    covered_count = count_groups(covered[NUM_GROUPS-1:0]);
+  end
+
+  // a start that cuts a cell short takes over its slot, so it is judged with that cell gone
+  always_comb begin
+    start_room = '0;
     for (int g = 0; g < NUM_GROUPS; g++) begin
-      space[g] = held[g] < 4'(GROUP_LIMIT) && 6'(free_count) + 6'(owed[g]) > owed_total;
-      space_second[g] = held[g] + 4'd1 < 4'(GROUP_LIMIT) && 6'(free_count) + 6'(owed[g]) > owed_total + 6'd1;
-      tcb_space[g] = space[g];
-      tcb_space_second[g] = space_second[g];
+      held_start[g] = held[g] - 4'(take_over && progress_group == 3'(g));
+      covered_start[g] = held_start[g] < 4'(BUFFER_RESERVE) || claim[g];
+    end
+    free_start = 6'(free_count) + 6'(take_over);
+    covered_start_count = count_groups(covered_start);
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      start_room[g] = held_start[g] < 4'(GROUP_LIMIT) && (covered_start[g] || free_start > 6'(covered_start_count));
     end
   end
 
   // a cell holds its slot from its start, and a cell started before the last one ended takes over its slot
   assign write_accept = tcb_wr && in_progress && accept && tcb_group == progress_group;
-  assign commit = tcb_commit && in_progress && accept;
-  assign start_accept = tcb_start && {1'b0, tcb_group} < 4'(NUM_GROUPS) && tcb_space[tcb_group];
-  assign fill_kept = in_progress && accept && !commit;
+  assign start_accept = tcb_start && start_room[tcb_group];
 
   always_comb begin
     slot_taken = '0;
@@ -200,16 +234,42 @@ module ima_tx_queue
       slot_released[fill_slot] = 1'b1;
     end
     for (int g = 0; g < NUM_GROUPS; g++) begin
-      if (from_gray(read_gray_utp[g]) != freed_count[g]) begin
+      release_cell[g] = from_gray(read_gray_utp[g]) != freed_count[g];
+      if (release_cell[g]) begin
         slot_released[order[g][freed_count[g]]] = 1'b1;
       end
     end
   end
 
+  // room for the polls sampled at this edge
+  // the registers, with the start and then the claim that reach the buffer at this edge. to keep this
+  // path short, the start counts as taking a free slot unless its group is covered, and slots freed at
+  // this edge count from the next one, so a poll is answered low at worst where high would be safe
+  always_comb begin
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      held_poll[g] = held[g] + 4'(tcb_start && tcb_group == 3'(g));
+      covered_poll[g] = (covered[g] && !(tcb_start && tcb_group == 3'(g))) || (tcb_claim && tcb_claim_group == 3'(g));
+    end
+    pending_count = 6'(covered_count) + 6'(tcb_start && !covered[tcb_group]) + 6'(tcb_claim);
+    spare_one = 6'(free_count) > pending_count;
+    spare_two = 6'(free_count) > pending_count + 6'd1;
+    tcb_space = '0;
+    tcb_space_second = '0;
+    tcb_space_behind = '0;
+    tcb_covered = '0;
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      tcb_space[g] = held_poll[g] < 4'(GROUP_LIMIT) && (covered_poll[g] || spare_one);
+      tcb_space_second[g] = held_poll[g] + 4'd1 < 4'(GROUP_LIMIT) && (covered_poll[g] ? spare_one : spare_two);
+      tcb_space_behind[g] = held_poll[g] < 4'(GROUP_LIMIT) && (covered_poll[g] || spare_two);
+      tcb_covered[g] = covered_poll[g];
+    end
+  end
+
   always_ff @(posedge utp_clk or negedge rst_utp_n) begin
     if (!rst_utp_n) begin
       slot_free <= '1;
       fill_slot <= '0;
+      claim <= '0;
       write_count <= '0;
       write_gray <= '0;
       freed_count <= '0;
@@ -219,6 +279,13 @@ module ima_tx_queue
       progress_group <= '0;
     end else begin
       slot_free <= (slot_free & ~slot_taken) | slot_released;
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        if (tcb_claim && tcb_claim_group == 3'(g)) begin
+          claim[g] <= 1'b1;
+        end else if (start_accept && tcb_group == 3'(g)) begin
+          claim[g] <= 1'b0;
+        end
+      end
       if (start_accept && !fill_kept) begin
         fill_slot <= first_free;
       end
@@ -231,7 +298,7 @@ module ima_tx_queue
           write_count[g] <= write_count[g] + 4'd1;
           write_gray[g] <= to_gray(write_count[g] + 4'd1);
         end
-        if (from_gray(read_gray_utp[g]) != freed_count[g]) begin
+        if (release_cell[g]) begin
           freed_count[g] <= freed_count[g] + 4'd1;
         end
       end
diff --git a/rtl/ima_utopia_tx.sv b/rtl/ima_utopia_tx.sv
index 5ccaf06..7a4da91 100644
--- a/rtl/ima_utopia_tx.sv
+++ b/rtl/ima_utopia_tx.sv
@@ -21,8 +21,12 @@ module ima_utopia_tx
   output logic                 tcb_commit,
   output logic                 tcb_abort,
   output logic                 tcb_short,
+  output logic                 tcb_claim,
+  output logic [2:0]           tcb_claim_group,
   input logic [MAX_GROUPS-1:0] tcb_space,
-  input logic [MAX_GROUPS-1:0] tcb_space_second
+  input logic [MAX_GROUPS-1:0] tcb_space_second,
+  input logic [MAX_GROUPS-1:0] tcb_space_behind,
+  input logic [MAX_GROUPS-1:0] tcb_covered
 );
 
   localparam int CELL_BYTES = 53;
@@ -39,8 +43,6 @@ module ima_utopia_tx
   logic [5:0]            byte_count;
   logic [3:0]            word_count;
   logic [23:0]           assembly;
-  logic                  start_last;
-  logic [2:0]            start_last_group;
 
   logic                  poll_match;
   logic [2:0]            poll_group;
@@ -60,8 +62,10 @@ module ima_utopia_tx
   logic                  word_end;
   logic                  word_done;
   logic [31:0]           word_data;
-  logic [MAX_GROUPS-1:0] counted;
+  logic                  own_start;
+  logic                  shared_start;
   logic                  clav_next;
+  logic                  claim_next;
 
   // configuration from the core clock, static while the interface is idle
   ima_sync #(
@@ -194,30 +198,36 @@ module ima_utopia_tx
   end
 
   // cell available
-  // a new cell reaches the buffer's space count two edges late and is counted here until then
+  // the buffer's room includes the cells that reach it at this edge. a start at this edge takes its
+  // group's reserved slot or claim, or else a shared slot, so the answer to a poll at the same edge
+  // leaves that slot out
+  assign own_start = cell_start && select_group == poll_group;
+  assign shared_start = cell_start && !tcb_covered[select_group];
+
   always_comb begin
-    counted = '0;
-    if (cell_start) begin
-      counted[select_group] = 1'b1;
-    end
-    if (start_last) begin
-      counted[start_last_group] = 1'b1;
+    if (own_start) begin
+      clav_next = tcb_space_second[poll_group];
+    end else if (shared_start) begin
+      clav_next = tcb_space_behind[poll_group];
+    end else begin
+      clav_next = tcb_space[poll_group];
     end
   end
 
-  assign clav_next = counted[poll_group] ? tcb_space_second[poll_group] : tcb_space[poll_group];
+  // a high answer to a group without a reserved slot or claim left for its next cell records a claim
+  assign claim_next = poll_match && clav_next && (own_start || !tcb_covered[poll_group]);
 
   always_ff @(posedge utp_clk or negedge rst_utp_n) begin
     if (!rst_utp_n) begin
-      start_last <= 1'b0;
-      start_last_group <= '0;
       utp_tx_clav <= 1'b0;
       utp_tx_clav_oe <= 1'b0;
+      tcb_claim <= 1'b0;
+      tcb_claim_group <= '0;
     end else begin
-      start_last <= cell_start;
-      start_last_group <= select_group;
       utp_tx_clav <= poll_match && clav_next;
       utp_tx_clav_oe <= poll_match;
+      tcb_claim <= claim_next;
+      tcb_claim_group <= poll_group;
     end
   end
 
