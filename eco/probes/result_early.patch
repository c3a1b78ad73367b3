--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -202,7 +202,7 @@
   // lowest cost wins, ties to the lower index
   assign better = (cost_index_q == 3'd0) || (candidate_cost < best_cost);
 
-  assign result_load = cost_valid_q && (cost_index_q == LAST_CANDIDATE);
+  assign result_load = cost_valid_q && (cost_index_q == LAST_CANDIDATE - 3'd1);
 
   // best keeps its multiplexer, because its load passes through the cost compare
   always_ff @(posedge clk) begin
