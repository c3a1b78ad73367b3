--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -41,7 +41,7 @@
 
   // start_accepted is combinational, so the registered start clears the count
   always_ff @(posedge clk) begin
-    if (!rst_n || run_start)
+    if (!rst_n || run_start || (phase == PHASE_IDLE && start_accepted))
       changed_last <= 9'd0;
     else if (pass_done)
       changed_last <= changed_count;
