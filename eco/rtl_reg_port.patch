--- a/rtl/mvs_engine.sv
+++ b/rtl/mvs_engine.sv
@@ -63,6 +63,8 @@
   reg_port u_reg_port (
     .regclk         (regclk),
     .reg_rst_n      (regclk_rst_n),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
     .reg_req        (reg_req),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -1,6 +1,8 @@
 module reg_port (
   input  logic        regclk,
   input  logic        reg_rst_n,
+  input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        reg_req,
   input  logic        reg_write,
   input  logic [15:0] reg_addr,
@@ -16,16 +18,18 @@
   input  logic        clk_reset_flag
 );
 
+  // codes of the laid-out netlist, so that its idle decode stays valid
   typedef enum logic [1:0] {
-    PORT_WAIT,
-    PORT_IDLE,
-    PORT_REQUEST,
-    PORT_ACKNOWLEDGE
+    PORT_IDLE = 2'd1,
+    PORT_REQUEST = 2'd2,
+    PORT_ACKNOWLEDGE = 2'd3
   } port_state_t;
 
   port_state_t state;
   logic        ack_sync;
   logic        flag_sync;
+  logic [2:0]  clk_rst_stage;
+  logic        clk_reset;
   logic        take;
 
   sync_2ff #(.WIDTH(1)) u_ack_sync (
@@ -40,6 +44,19 @@
     .q   (flag_sync)
   );
 
+  // The clk domain's reset, seen on regclk: asserted at once by rst_n and
+  // released through three stages, so that the clk side's reset flag, set at
+  // the first clk edge of the reset, has come through its synchronizer before
+  // the copy ends. Held inactive in shift, as the domains' own resets are.
+  always_ff @(posedge regclk or negedge rst_n) begin
+    if (!rst_n)
+      clk_rst_stage <= 3'b000;
+    else
+      clk_rst_stage <= {clk_rst_stage[1:0], 1'b1};
+  end
+
+  assign clk_reset = (~clk_rst_stage[2] & ~scan_en) | flag_sync;
+
   assign take = reg_rst_n & (state == PORT_IDLE) & reg_req & ~ack_sync;
 
   // held access, no reset
@@ -54,31 +71,22 @@
   // handshake
   always_ff @(posedge regclk) begin
     if (!reg_rst_n) begin
-      // a request level seen low in reset counts, since the requester may raise it at once after
-      if (reg_req && state != PORT_IDLE)
-        state <= PORT_WAIT;
-      else
-        state <= PORT_IDLE;
+      state <= PORT_IDLE;
       req_level <= 1'b0;
       reg_ack <= 1'b0;
       reg_rdata <= 32'd0;
     end else begin
       case (state)
-        PORT_WAIT: begin
-          if (!reg_req)
-            state <= PORT_IDLE;
-        end
-
         PORT_IDLE: begin
           if (reg_req && !ack_sync) begin
             state <= PORT_REQUEST;
-            req_level <= ~flag_sync;
+            req_level <= ~clk_reset;
           end
         end
 
-        // a clk reset withdraws the request until its flag falls
+        // a clk reset withdraws the request, and no acknowledge is taken, until it has ended
         PORT_REQUEST: begin
-          if (flag_sync) begin
+          if (clk_reset) begin
             req_level <= 1'b0;
           end else if (ack_sync) begin
             state <= PORT_ACKNOWLEDGE;
@@ -90,9 +98,10 @@
           end
         end
 
+        // acknowledge; a stale acknowledge level cannot answer the next request, since take needs it low
         default: begin
           if (!reg_req) begin
-            state <= PORT_WAIT;
+            state <= PORT_IDLE;
             reg_ack <= 1'b0;
           end
         end
