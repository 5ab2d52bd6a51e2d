diff --git a/rtl/ima_tx_sched.sv b/rtl/ima_tx_sched.sv
index a278958..300eb11 100644
--- a/rtl/ima_tx_sched.sv
+++ b/rtl/ima_tx_sched.sv
@@ -64,6 +64,7 @@ module ima_tx_sched
   logic [NUM_LINKS-1:0]                         group_members;
   logic [NUM_LINKS-1:0]                         group_active;
   logic                                         lagging;
+  logic                                         group_full;
   logic [14:0]                                  group_pos;
   logic [NUM_LINKS-1:0]                         group_users;
   logic [2:0]                                   head_type;
@@ -91,12 +92,16 @@ module ima_tx_sched
       end
     end
     lagging = 1'b0;
+    group_full = 1'b0;
     for (int l = 0; l < NUM_LINKS; l++) begin
       group_members[l] = cfg_link_en[l] && cfg_link_group[l] == link_group;
       group_active[l] = group_members[l] && lk_tx_active[l];
-      if (group_members[l] && 3'(l) != link && queue_count[l] != 3'd0 && queue_count[l] != 3'(DEPTH)) begin
+      if (group_members[l] && 3'(l) != link && queue_count[l] != 3'd0) begin
         lagging = 1'b1;
       end
+      if (group_members[l] && queue_count[l] == 3'(DEPTH)) begin
+        group_full = 1'b1;
+      end
     end
     head_type = queue_type[link][queue_head[link]];
     head_slot = queue_slot[link][queue_head[link]];
@@ -106,7 +111,6 @@ module ima_tx_sched
   // one link of the position being assigned per cycle, in LID order
   logic [2:0]           member;
   logic [NUM_LINKS-1:0] members_left;
-  logic                 member_full;
   logic                 member_icp;
   logic                 member_user;
   logic                 member_push;
@@ -121,9 +125,8 @@ module ima_tx_sched
     end
     members_left = assign_members;
     members_left[member] = 1'b0;
-    member_full = queue_count[member] == 3'(DEPTH);
     member_icp = assign_pos[6:0] == {member, 4'd0};
-    member_push = state == SCHED_ASSIGN && assign_members != '0 && !member_full;
+    member_push = state == SCHED_ASSIGN && assign_members != '0;
     member_user = member_push && !member_icp && assign_users[member] && tq_avail[group];
     member_tail = queue_head[member] + queue_count[member][1:0];
   end
@@ -218,7 +221,9 @@ module ima_tx_sched
             queue_count[link] <= queue_count[link] - 3'd1;
             pending[link] <= 1'b0;
             state <= SCHED_IDLE;
-          end else if (!link_in_group) begin
+          end else if (!link_in_group || group_full) begin
+            // a position goes to every link of the group or to none, so while one link holds four
+            // positions the link ahead sends an idle cell, which takes no position
             nc_rsp_valid <= 1'b1;
             nc_rsp_link <= link;
             nc_rsp_type <= CT_IDLE;
