--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -78,6 +78,7 @@
   logic        result_clk;
   logic        first_load;
   logic [11:0] first_cost;
+  logic        first_load_late;
 
   // write-back stage
   logic        color;
@@ -215,7 +216,8 @@
   // candidate 0's cost, held for the rest of the pixel
   always_ff @(posedge clk) begin
     first_load <= (cost_index_q == 3'd0);
-    if (first_load)
+    first_load_late <= first_load;
+    if (first_load_late)
       first_cost <= best_cost;
   end
 
