--- a/rtl/candidate_select.sv
+++ b/rtl/candidate_select.sv
@@ -24,7 +24,8 @@
   output logic         sel_wr_color,
   output logic [7:0]   sel_wr_addr,
   output logic [127:0] sel_wr_data,
-  output logic         pass_done
+  output logic         pass_done,
+  output logic         pixel_changed
 );
 
   localparam int PLANE_DEPTH = 16;
@@ -75,6 +76,8 @@
   logic [63:0] result;
   logic        result_load;
   logic        result_clk;
+  logic        first_load;
+  logic [11:0] first_cost;
 
   // write-back stage
   logic        color;
@@ -209,6 +212,18 @@
     end
   end
 
+  // candidate 0's cost, held for the rest of the pixel
+  always_ff @(posedge clk) begin
+    first_load <= (cost_index_q == 3'd0);
+    if (first_load)
+      first_cost <= best_cost;
+  end
+
+  // the final cost differs from candidate 0's only when a later candidate won
+  always_ff @(posedge clk) begin
+    pixel_changed <= result_valid && (result[11:0] != first_cost);
+  end
+
   clock_gate u_gate_result (
     .clk         (clk),
     .enable      (result_load),
--- a/rtl/mvs_engine.sv
+++ b/rtl/mvs_engine.sv
@@ -85,6 +85,7 @@
   logic         done;
   logic [1:0]   phase;
   logic [7:0]   halves_done;
+  logic [8:0]   changed_last;
   logic         first_pass;
   logic         issue_pixel_start;
   logic [8:0]   issue_pass_index;
@@ -112,6 +113,7 @@
     .done              (done),
     .phase             (phase),
     .halves_done       (halves_done),
+    .changed_last      (changed_last),
     .first_pass        (first_pass),
     .issue_pixel_start (issue_pixel_start),
     .issue_pass_index  (issue_pass_index),
@@ -128,6 +130,7 @@
   // run phases
   logic load_done;
   logic pass_done;
+  logic pixel_changed;
   logic unload_done;
   logic run_start;
   logic load_start;
@@ -143,6 +146,7 @@
     .load_done       (load_done),
     .pass_done       (pass_done),
     .unload_done     (unload_done),
+    .pixel_changed   (pixel_changed),
     .run_start       (run_start),
     .load_start      (load_start),
     .pass_start      (pass_start),
@@ -152,7 +156,8 @@
     .busy            (busy),
     .done            (done),
     .phase           (phase),
-    .halves_done     (halves_done)
+    .halves_done     (halves_done),
+    .changed_last    (changed_last)
   );
 
   assign res_done = done;
@@ -538,7 +543,8 @@
     .sel_wr_color      (sel_wr_color),
     .sel_wr_addr       (sel_wr_addr),
     .sel_wr_data       (sel_wr_data),
-    .pass_done         (pass_done)
+    .pass_done         (pass_done),
+    .pixel_changed     (pixel_changed)
   );
 
   // result stream
--- a/rtl/mvs_pkg.sv
+++ b/rtl/mvs_pkg.sv
@@ -44,6 +44,7 @@
   localparam logic [15:0] REG_PERF_CYCLES = 16'h0018;
   localparam logic [15:0] REG_RUN_CYCLES = 16'h001C;
   localparam logic [15:0] REG_ID = 16'h0020;
+  localparam logic [15:0] REG_CHANGED = 16'h0024;
   localparam logic [15:0] REG_VIEW_BASE = 16'h0100;
   localparam logic [15:0] REG_VIEW_STRIDE = 16'h0040;
   localparam logic [31:0] ENGINE_ID = 32'h4D56_5301;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -16,6 +16,7 @@
   input  logic         done,
   input  logic [1:0]   phase,
   input  logic [7:0]   halves_done,
+  input  logic [8:0]   changed_last,
   input  logic         first_pass,
   input  logic         issue_pixel_start,
   input  logic [8:0]   issue_pass_index,
@@ -282,6 +283,7 @@
         REG_PERF_CYCLES: read_value = perf_ended ? perf_count : 32'd0;
         REG_RUN_CYCLES: read_value = run_cycles;
         REG_ID: read_value = ENGINE_ID;
+        REG_CHANGED: read_value = {23'd0, changed_last};
         default: read_value = 32'd0;
       endcase
     end
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -6,6 +6,7 @@
   input  logic       load_done,
   input  logic       pass_done,
   input  logic       unload_done,
+  input  logic       pixel_changed,
   output logic       run_start,
   output logic       load_start,
   output logic       pass_start,
@@ -15,7 +16,8 @@
   output logic       busy,
   output logic       done,
   output logic [1:0] phase,
-  output logic [7:0] halves_done
+  output logic [7:0] halves_done,
+  output logic [8:0] changed_last
 );
 
   localparam logic [1:0] PHASE_IDLE = 2'd0;
@@ -24,10 +26,27 @@
   localparam logic [1:0] PHASE_UNLOAD = 2'd3;
 
   logic [7:0] halves_next;
+  logic [8:0] changed_count;
 
   assign halves_next = halves_done + 8'd1;
   assign busy = (phase != PHASE_IDLE);
 
+  // pixels of the half-iteration whose winner is not candidate 0
+  always_ff @(posedge clk) begin
+    if (pass_start)
+      changed_count <= 9'd0;
+    else if (pixel_changed)
+      changed_count <= changed_count + 9'd1;
+  end
+
+  // start_accepted is combinational, so the registered start clears the count
+  always_ff @(posedge clk) begin
+    if (!rst_n || run_start)
+      changed_last <= 9'd0;
+    else if (pass_done)
+      changed_last <= changed_count;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase <= PHASE_IDLE;
