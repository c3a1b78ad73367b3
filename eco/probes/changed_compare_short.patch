--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -221,7 +221,7 @@
 
   // the final cost differs from candidate 0's only when a later candidate won
   always_ff @(posedge clk) begin
-    pixel_changed <= result_valid && (result[11:0] != first_cost);
+    pixel_changed <= result_valid && (result[11:1] != first_cost[11:1]);
   end
 
   clock_gate u_gate_result (
