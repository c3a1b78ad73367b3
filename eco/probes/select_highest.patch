--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -200,7 +200,7 @@
   end
 
   // lowest cost wins, ties to the lower index
-  assign better = (cost_index_q == 3'd0) || (candidate_cost < best_cost);
+  assign better = (cost_index_q == 3'd0) || (candidate_cost > best_cost);
 
   assign result_load = cost_valid_q && (cost_index_q == LAST_CANDIDATE);
 
