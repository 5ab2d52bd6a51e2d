diff --git a/rtl/ima_core.sv b/rtl/ima_core.sv
index 1b002dd..7e66731 100644
--- a/rtl/ima_core.sv
+++ b/rtl/ima_core.sv
@@ -163,6 +163,8 @@ module ima_core
   logic [63:0]                  tq_rd_data;
   logic                         tq_free;
   logic [5:0]                   tq_free_slot;
+  logic                         tq_drop;
+  logic [5:0]                   tq_drop_slot;
   logic                         nc_req;
   logic [2:0]                   nc_link;
   logic                         nc_rsp_valid;
@@ -475,6 +477,8 @@ module ima_core
     .tq_rd_data      (tq_rd_data),
     .tq_free         (tq_free),
     .tq_free_slot    (tq_free_slot),
+    .tq_drop         (tq_drop),
+    .tq_drop_slot    (tq_drop_slot),
     .ev_utopia_tx    (ev_utopia_tx),
     .ev_utopia_short (ev_utopia_short),
     .rst_mbist_n     (rst_mbist_n),
@@ -501,6 +505,8 @@ module ima_core
     .tq_pop          (tq_pop),
     .tq_pop_group    (tq_pop_group),
     .tq_pop_slot     (tq_pop_slot),
+    .tq_drop         (tq_drop),
+    .tq_drop_slot    (tq_drop_slot),
     .nc_req          (nc_req),
     .nc_link         (nc_link),
     .nc_rsp_valid    (nc_rsp_valid),
diff --git a/rtl/ima_tx_link.sv b/rtl/ima_tx_link.sv
index d69985f..b1ca9de 100644
--- a/rtl/ima_tx_link.sv
+++ b/rtl/ima_tx_link.sv
@@ -206,12 +206,16 @@ module ima_tx_link
       engine_cell.slot = pending.slot;
       engine_cell.pos = pending.pos;
       engine_cell.lsi = pending.lsi;
-      if (pending.cell_type == CT_ICP) begin
+      if (pending.cell_type == CT_ICP && ne_group_state[group] == GS_NOT_CONFIGURED) begin
+        // an icp cell handed out before its group left service goes as an idle cell, since the
+        // state not configured is never sent
+        engine_cell.cell_type = CT_IDLE;
+      end else if (pending.cell_type == CT_ICP) begin
         take_icp = 1'b1;
         engine_cell.scci = scci_next[group];
         engine_cell.status = status_now[group];
       end
-      engine_cell.stuff_due = pending.cell_type == CT_ICP && pending.lsi == 3'd0;
+      engine_cell.stuff_due = take_icp && pending.lsi == 3'd0;
       engine_fetch_word = WORD_NONE;
       if (pending.cell_type == CT_USER) begin
         engine_fetch_word = word_one_taken ? 3'd2 : 3'd1;
diff --git a/rtl/ima_tx_queue.sv b/rtl/ima_tx_queue.sv
index a11d6af..24851bb 100644
--- a/rtl/ima_tx_queue.sv
+++ b/rtl/ima_tx_queue.sv
@@ -37,6 +37,8 @@ module ima_tx_queue
   output logic [63:0]              tq_rd_data,
   input logic                      tq_free,
   input logic [5:0]                tq_free_slot,
+  input logic                      tq_drop,
+  input logic [5:0]                tq_drop_slot,
   output logic [MAX_GROUPS-1:0]    ev_utopia_tx,
   output logic [MAX_GROUPS-1:0]    ev_utopia_short,
   input logic                      rst_mbist_n,
@@ -608,11 +610,15 @@ module ima_tx_queue
   // slot ownership
   logic                  free_valid;
   logic [NUM_GROUPS-1:0] free_owned;
+  logic                  drop_valid;
+  logic [NUM_GROUPS-1:0] drop_owned;
   logic [5:0]            head_next [NUM_GROUPS];
 
   always_comb begin
     free_valid = 1'b0;
     free_owned = '0;
+    drop_valid = 1'b0;
+    drop_owned = '0;
     for (int s = 0; s < QUEUE_SLOTS; s++) begin
       if (tq_free && tq_free_slot == 6'(s) && slot_used[s]) begin
         free_valid = 1'b1;
@@ -620,6 +626,12 @@ module ima_tx_queue
           free_owned[g] = slot_owner[s] == 3'(g);
         end
       end
+      if (tq_drop && tq_drop_slot == 6'(s) && slot_used[s]) begin
+        drop_valid = 1'b1;
+        for (int g = 0; g < NUM_GROUPS; g++) begin
+          drop_owned[g] = slot_owner[s] == 3'(g);
+        end
+      end
     end
     for (int g = 0; g < NUM_GROUPS; g++) begin
       head_next[g] = '0;
@@ -637,11 +649,14 @@ module ima_tx_queue
       used <= '0;
     end else begin
       for (int g = 0; g < NUM_GROUPS; g++) begin
-        used[g] <= used[g] + {5'd0, move_push && move_group == 3'(g)} - {5'd0, free_owned[g]};
+        used[g] <= used[g] + {5'd0, move_push && move_group == 3'(g)} - {5'd0, free_owned[g]} - {5'd0, drop_owned[g]};
       end
       if (free_valid) begin
         slot_used[tq_free_slot] <= 1'b0;
       end
+      if (drop_valid) begin
+        slot_used[tq_drop_slot] <= 1'b0;
+      end
       if (move_push) begin
         slot_used[move_slot] <= 1'b1;
       end
diff --git a/rtl/ima_tx_sched.sv b/rtl/ima_tx_sched.sv
index 300eb11..719e9cf 100644
--- a/rtl/ima_tx_sched.sv
+++ b/rtl/ima_tx_sched.sv
@@ -17,6 +17,8 @@ module ima_tx_sched
   output logic                     tq_pop,
   output logic [2:0]               tq_pop_group,
   input logic [5:0]                tq_pop_slot,
+  output logic                     tq_drop,
+  output logic [5:0]               tq_drop_slot,
   input logic                      nc_req,
   input logic [2:0]                nc_link,
   output logic                     nc_rsp_valid,
@@ -61,6 +63,7 @@ module ima_tx_sched
   logic [2:0]                                   pending_link;
   logic [2:0]                                   link_group;
   logic                                         link_in_group;
+  logic                                         group_enabled;
   logic [NUM_LINKS-1:0]                         group_members;
   logic [NUM_LINKS-1:0]                         group_active;
   logic                                         lagging;
@@ -82,7 +85,8 @@ module ima_tx_sched
 
   always_comb begin
     link_group = cfg_link_group[link];
-    link_in_group = cfg_link_en[link] && {1'b0, link_group} < 4'(NUM_GROUPS) && cfg_group_en[link_group];
+    group_enabled = {1'b0, link_group} < 4'(NUM_GROUPS) && cfg_group_en[link_group];
+    link_in_group = cfg_link_en[link] && group_enabled;
     group_pos = '0;
     group_users = '0;
     for (int g = 0; g < NUM_GROUPS; g++) begin
@@ -108,6 +112,26 @@ module ima_tx_sched
     head_pos = queue_pos[link][queue_head[link]];
   end
 
+  // positions assigned to an enabled link whose group is out of service, dropped one per cycle. a
+  // removed link still sends its positions
+  logic                 flush_valid;
+  logic [2:0]           flush_link;
+  logic [2:0]           flush_type;
+  logic [5:0]           flush_slot;
+
+  always_comb begin
+    flush_valid = 1'b0;
+    flush_link = '0;
+    for (int l = NUM_LINKS - 1; l >= 0; l--) begin
+      if (cfg_link_en[l] && queue_count[l] != 3'd0 && !({1'b0, cfg_link_group[l]} < 4'(NUM_GROUPS) && cfg_group_en[cfg_link_group[l]])) begin
+        flush_valid = 1'b1;
+        flush_link = 3'(l);
+      end
+    end
+    flush_type = queue_type[flush_link][queue_head[flush_link]];
+    flush_slot = queue_slot[flush_link][queue_head[flush_link]];
+  end
+
   // one link of the position being assigned per cycle, in LID order
   logic [2:0]           member;
   logic [NUM_LINKS-1:0] members_left;
@@ -165,8 +189,11 @@ module ima_tx_sched
       nc_rsp_lsi <= '0;
       ev_tx_user <= '0;
       ev_tx_filler <= '0;
+      tq_drop <= 1'b0;
+      tq_drop_slot <= '0;
     end else begin
       nc_rsp_valid <= 1'b0;
+      tq_drop <= 1'b0;
       ev_tx_user <= '0;
       ev_tx_filler <= '0;
       if (nc_req) begin
@@ -202,7 +229,17 @@ module ima_tx_sched
         end
 
         SCHED_DECIDE: begin
-          if (queue_count[link] != 3'd0) begin
+          if (cfg_link_en[link] && !group_enabled) begin
+            // a link of a group out of service sends idle cells, and its assigned positions are dropped
+            nc_rsp_valid <= 1'b1;
+            nc_rsp_link <= link;
+            nc_rsp_type <= CT_IDLE;
+            nc_rsp_slot <= '0;
+            nc_rsp_pos <= '0;
+            nc_rsp_lsi <= LSI_NONE;
+            pending[link] <= 1'b0;
+            state <= SCHED_IDLE;
+          end else if (queue_count[link] != 3'd0) begin
             nc_rsp_valid <= 1'b1;
             nc_rsp_link <= link;
             nc_rsp_type <= head_type;
@@ -275,6 +312,15 @@ module ima_tx_sched
           state <= SCHED_IDLE;
         end
       endcase
+
+      // a dropped user cell returns its slot. a push of the same cycle, from a position decided
+      // before the group left service, is counted here too
+      if (flush_valid) begin
+        queue_head[flush_link] <= queue_head[flush_link] + 2'd1;
+        queue_count[flush_link] <= queue_count[flush_link] - 3'd1 + 3'(member_push && member == flush_link);
+        tq_drop <= flush_type == CT_USER;
+        tq_drop_slot <= flush_slot;
+      end
     end
   end
 
