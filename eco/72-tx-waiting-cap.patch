diff --git a/rtl/ima_tx_queue.sv b/rtl/ima_tx_queue.sv
index 24851bb..a8cd3bf 100644
--- a/rtl/ima_tx_queue.sv
+++ b/rtl/ima_tx_queue.sv
@@ -571,6 +571,8 @@ module ima_tx_queue
     end
   end
 
+  // beyond its reservation a group is capped by its cells still waiting for a position, because
+  // the cells already assigned to its links are bounded by the links' own queues
   always_ff @(posedge clk) begin
     if (tq_clear) begin
       total_used <= '0;
@@ -583,8 +585,7 @@ module ima_tx_queue
         if ({1'b0, used[g]} < {3'd0, reserve[g]}) begin
           admit[g] <= total_used < 7'(QUEUE_SLOTS);
         end else begin
-          admit[g] <= 7'(QUEUE_SLOTS) - total_used > reserved_unused
-                      && {1'b0, used[g]} - {3'd0, reserve[g]} < 7'(SHARED_CAP);
+          admit[g] <= 7'(QUEUE_SLOTS) - total_used > reserved_unused && fifo_count[g] < 6'(SHARED_CAP);
         end
       end
     end
