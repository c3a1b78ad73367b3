--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -27,6 +27,7 @@
 
   logic [7:0] halves_next;
   logic [8:0] changed_count;
+  logic       pass_done_late;
 
   assign halves_next = halves_done + 8'd1;
   assign busy = (phase != PHASE_IDLE);
@@ -41,9 +42,10 @@
 
   // start_accepted is combinational, so the registered start clears the count
   always_ff @(posedge clk) begin
+    pass_done_late <= pass_done;
     if (!rst_n || run_start)
       changed_last <= 9'd0;
-    else if (pass_done)
+    else if (pass_done_late)
       changed_last <= changed_count;
   end
 
