--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -78,6 +78,7 @@
   logic        result_clk;
   logic        first_load;
   logic [11:0] first_cost;
+  logic [1:0]  pixel_changed_early;
 
   // write-back stage
   logic        color;
@@ -221,7 +222,8 @@
 
   // the final cost differs from candidate 0's only when a later candidate won
   always_ff @(posedge clk) begin
-    pixel_changed <= result_valid && (result[11:0] != first_cost);
+    pixel_changed_early <= {pixel_changed_early[0], result_valid && (result[11:0] != first_cost)};
+    pixel_changed <= pixel_changed_early[1];
   end
 
   clock_gate u_gate_result (
