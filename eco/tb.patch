--- a/tb/mvs_engine_tb.sv
+++ b/tb/mvs_engine_tb.sv
@@ -10,6 +10,7 @@
   localparam int REG_TIMEOUT = 400;
   localparam real REGCLK_PERIOD_NS = 4.0;
   localparam real SKEW_NS = 0.001;
+  localparam logic [15:0] REG_CHANGED = 16'h0024;
 
   // status fields
   localparam logic [31:0] ST_BUSY = 32'h0000_0001;
@@ -83,6 +84,8 @@
   logic [47:0] reg_list [REG_DEPTH];
   logic [63:0] expect_beats [RESULT_BEATS];
   logic [31:0] case_info [4];
+  logic [31:0] changed_values [256];
+  string case_root;
   string case_name;
   int case_beats;
   int case_halves;
@@ -339,6 +342,7 @@
     expect_reg(REG_PERF_CYCLES, 32'h0, what);
     expect_reg(REG_RUN_CYCLES, 32'h0, what);
     expect_reg(REG_ID, ENGINE_ID, what);
+    expect_reg(REG_CHANGED, 32'h0, what);
     check_shadow(what);
   endtask
 
@@ -366,19 +370,22 @@
     string dir;
     int entries;
     case_name = name;
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_root, "/", name, "/"};
     need_file({dir, "tile.hex"});
     need_file({dir, "regs.hex"});
     need_file({dir, "expect.hex"});
     need_file({dir, "info.hex"});
+    need_file({dir, "changed.hex"});
     for (int i = 0; i < TILE_DEPTH; i++) tile_beats[i] = '1;
     for (int i = 0; i < REG_DEPTH; i++) reg_list[i] = '1;
     for (int i = 0; i < RESULT_BEATS; i++) expect_beats[i] = '1;
     for (int i = 0; i < 4; i++) case_info[i] = '1;
+    for (int i = 0; i < 256; i++) changed_values[i] = '1;
     $readmemh({dir, "tile.hex"}, tile_beats);
     $readmemh({dir, "regs.hex"}, reg_list);
     $readmemh({dir, "expect.hex"}, expect_beats);
     $readmemh({dir, "info.hex"}, case_info);
+    $readmemh({dir, "changed.hex"}, changed_values);
 
     // sanity of the files
     case_beats = int'(case_info[3]);
@@ -391,6 +398,12 @@
       fail($sformatf("tile.hex has more than %0d beats", case_beats));
     if (expect_beats[RESULT_BEATS - 1] === '1)
       fail("expect.hex has fewer than 900 beats");
+    if (case_info[2] === '1 || case_halves < 0 || case_halves > 255)
+      fail($sformatf("info.hex gives ITER_HALVES %0d", case_halves));
+    if (changed_values[case_halves] === '1)
+      fail($sformatf("changed.hex has fewer than %0d lines", case_halves + 1));
+    if (case_halves < 255 && changed_values[case_halves + 1] !== '1)
+      fail($sformatf("changed.hex has more than %0d lines", case_halves + 1));
     entries = 0;
     while (entries < REG_DEPTH && reg_list[entries] !== '1) entries++;
     if (entries == REG_DEPTH) fail("regs.hex has no end marker");
@@ -682,6 +695,37 @@
     if (!res_done) fail("res_done low after the last result beat");
   endtask
 
+  // CHANGED against the HALVES_DONE reads on either side of it
+  task automatic watch_changed();
+    logic [31:0] status;
+    logic [31:0] changed;
+    int earlier;
+    int later;
+    int reads;
+    bit seen [256];
+    seen = '{default: 1'b0};
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED right after the start");
+    reg_read_word(REG_STATUS, status);
+    earlier = int'(status[23:16]);
+    reads = 0;
+    while (status[0]) begin
+      reg_read_word(REG_CHANGED, changed);
+      reg_read_word(REG_STATUS, status);
+      later = int'(status[23:16]);
+      reads++;
+      if (later < earlier || later > case_halves)
+        fail($sformatf("STATUS.HALVES_DONE went from %0d to %0d during the run", earlier, later));
+      if (changed !== changed_values[earlier] && changed !== changed_values[later])
+        fail($sformatf("CHANGED reads %0d (%08h) with HALVES_DONE %0d before and %0d after, expected %0d",
+                       changed, changed, earlier, later, changed_values[later]));
+      if (earlier == later) seen[later] = 1'b1;
+      earlier = later;
+    end
+    for (int k = 0; k <= case_halves; k++)
+      if (!seen[k]) fail($sformatf("CHANGED was never read while HALVES_DONE was %0d", k));
+    $display("case %s: CHANGED read %0d times during the run, every value as expected", case_name, reads);
+  endtask
+
   task automatic check_end(input logic [31:0] extra_status, input longint start_raise, input longint start_ack, input bit figures);
     logic [31:0] status;
     logic [31:0] expected;
@@ -699,6 +743,7 @@
     reg_read_word(REG_STATUS, status);
     if (status !== expected)
       fail($sformatf("STATUS after the run reads %08h, expected %08h", status, expected));
+    expect_reg(REG_CHANGED, changed_values[case_halves], "CHANGED after the run");
 
     // run cycles, frozen
     reg_read_word(REG_RUN_CYCLES, run_first);
@@ -746,9 +791,14 @@
     arm_watchdog(60000 + longint'(case_halves) * PASS_PIXELS * NOMINAL * 5 + (ready_mode == 0 && gap_percent == 0 ? 0 : 400000));
     write_case_regs();
     start_run(start_raise, start_ack);
-    drive_tile(aborted);
-    if (aborted) fail("tile load aborted");
-    wait_results();
+    fork
+      begin
+        drive_tile(aborted);
+        if (aborted) fail("tile load aborted");
+        wait_results();
+      end
+      watch_changed();
+    join
     check_end(32'h0, start_raise, start_ack, figures);
     $display("case %s: 900 result beats match, STATUS %08h", name, case_info[1]);
   endtask
@@ -789,6 +839,7 @@
     join
     if (!aborted) fail("the tile load finished although rst_n was asserted");
     if (tile_taken != taken_at_reset) fail("a tile beat was taken at or after the reset edge");
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED after a clk reset in the load");
     read_status_after_reset(32'h0, "reset in the load");
     check_reset_values("registers after a clk reset in the load");
   endtask
@@ -804,10 +855,14 @@
     drive_tile(aborted);
     if (aborted) fail("tile load aborted");
     wait_phase(2);
-    wait_clk(300);
+    fork
+      expect_reg(REG_CHANGED, 32'h0, "CHANGED in the first half-iteration");
+      wait_clk(300);
+    join
     wait_clk_fraction(0.61);
     $display("rst_n asserted in the half-iteration");
     clk_reset_now(40, 0.13);
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED after a clk reset in the half-iteration");
     read_status_after_reset(32'h0, "reset in the half-iteration");
     expect_reg(REG_ITER_HALVES, reset_value(REG_ITER_HALVES), "ITER_HALVES after a clk reset");
     expect_reg(REG_RUN_CYCLES, 32'h0, "RUN_CYCLES after a clk reset");
@@ -832,6 +887,7 @@
     $display("rst_n asserted in the unload after %0d result beats, res_tvalid %b res_tready %b", res_count, res_tvalid, res_tready);
     clk_reset_now(18, 0.71);
     if (res_count != count_at_reset) fail("a result beat was taken at or after the reset edge");
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED after a clk reset in the unload");
     read_status_after_reset(32'h0, "reset in the unload");
     wait_clk(200);
     ready_mode = 0;
@@ -894,6 +950,7 @@
     if (!completed) fail($sformatf("write in phase %0d did not complete across the clk reset", phase));
 
     // first access after the reset
+    expect_reg(REG_CHANGED, 32'h0, $sformatf("CHANGED after a clk reset in phase %0d", phase));
     reg_read_word(addr, readback);
     if (phase >= 3) begin
       if (readback !== reset_value(addr))
@@ -936,6 +993,7 @@
       fail($sformatf("start after a 1 ns rst_n pulse: STATUS %08h, expected %08h (one run, in the load)", status, ST_BUSY | ST_LOAD));
     wait_clk_fraction(0.44);
     clk_reset_now(10, 0.5);
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED after a clk reset in an empty load");
     read_status_after_reset(32'h0, "reset in an empty load");
   endtask
 
@@ -951,6 +1009,8 @@
     clk_reset_short_pulse();
     check_reset_values("registers after the last clk reset");
     run_case("quick", 1'b0);
+    run_case("converged", 1'b0);
+    changed_resets();
   endtask
 
   // regclk reset tests
@@ -973,6 +1033,7 @@
     bit acked;
     previous = shadow[addr];
     reg_reset_in_access(phase, 1'b1, addr, data, hold_cycles, acked);
+    expect_reg(REG_CHANGED, 32'h0, $sformatf("CHANGED after reg_rst_n in phase %0d", phase));
     reg_read_word(addr, readback);
     $display("reg_rst_n in phase %0d: 0x%04h reads %08h", phase, addr, readback);
     if (phase == 1) begin
@@ -989,6 +1050,7 @@
     logic [31:0] status;
     for (int phase = 1; phase <= 4; phase++) begin
       reg_reset_in_access(phase, 1'b0, REG_STATUS, 32'h0, 2 + phase, acked);
+      expect_reg(REG_CHANGED, 32'h0, $sformatf("CHANGED after reg_rst_n in phase %0d of a read", phase));
       reg_read_word(REG_STATUS, status);
       if (status[0] !== 1'b1 || (status & ST_STICKY) !== 0)
         fail($sformatf("STATUS %08h after reg_rst_n in a read during the run", status));
@@ -1010,6 +1072,7 @@
     load_open = 1'b1;
     reg_reset_in_access(phase, 1'b1, REG_CTRL, 32'h1, hold_cycles, acked);
     start_raise = reg_raise_cycle;
+    expect_reg(REG_CHANGED, 32'h0, $sformatf("CHANGED after reg_rst_n in phase %0d of a start", phase));
     reg_read_word(REG_STATUS, status);
     start_ack = reg_ack_cycle;
     $display("reg_rst_n in phase %0d of a start: STATUS %08h", phase, status);
@@ -1065,7 +1128,14 @@
     logic [31:0] status;
     logic [31:0] run_cycles;
     logic [31:0] perf;
+    logic [31:0] changed;
+    int halves;
     reg_read_word(REG_STATUS, status);
+    reg_read_word(REG_CHANGED, changed);
+    halves = int'(status[23:16]);
+    if (halves > case_halves) fail($sformatf("STATUS.HALVES_DONE reads %0d in a run of %0d", halves, case_halves));
+    if (changed !== changed_values[halves] && (halves == case_halves || changed !== changed_values[halves + 1]))
+      fail($sformatf("CHANGED reads %0d (%08h) after HALVES_DONE %0d, expected %0d", changed, changed, halves, changed_values[halves]));
     if (status[0] !== 1'b1 && res_count < RESULT_BEATS) fail($sformatf("STATUS %08h not busy during the run", status));
     if (status[0] === 1'b1 && int'(status[3:2]) < phase_seen)
       fail($sformatf("STATUS.PHASE went back from %0d to %0d", phase_seen, status[3:2]));
@@ -1088,7 +1158,7 @@
     bit aborted;
     longint start_raise;
     longint start_ack;
-    logic [15:0] unmapped [18] = '{16'h0024, 16'h0028, 16'h0040, 16'h00FC, 16'h0130, 16'h0134,
+    logic [15:0] unmapped [18] = '{16'h002C, 16'h0028, 16'h0040, 16'h00FC, 16'h0130, 16'h0134,
                                    16'h0170, 16'h01B0, 16'h01C0, 16'h0200, 16'h1000, 16'hFFFC,
                                    16'h0001, 16'h0006, 16'h000B, 16'h0011, 16'h0103, 16'h0152};
 
@@ -1145,6 +1215,8 @@
     join
     check_end(ST_START_IGNORED | ST_WRITE_IGNORED, start_raise, start_ack, 1'b0);
     if (case_halves > 0 && perf_seen !== 0) expect_reg(REG_PERF_CYCLES, perf_seen, "PERF_CYCLES after the run");
+    reg_write_word(REG_CHANGED, 32'hFFFF_FFFF);
+    expect_reg(REG_CHANGED, changed_values[case_halves], "CHANGED after a write to it");
     check_shadow("configuration after writes while busy");
     expect_reg(REG_ID, ENGINE_ID, "ID after writes");
     $display("busy: writes and starts dropped, 900 result beats match");
@@ -1154,11 +1226,30 @@
     run_case("quick", 1'b0);
   endtask
 
+  // reg_rst_n keeps the count of the last run, rst_n clears it
+  task automatic changed_resets();
+    logic [31:0] count;
+    count = changed_values[case_halves];
+    @(negedge regclk);
+    reg_rst_n = 1'b0;
+    repeat (3) @(posedge regclk);
+    #(1.3);
+    reg_rst_n = 1'b1;
+    last_read_known = 1'b0;
+    expect_reg(REG_CHANGED, count, "CHANGED after reg_rst_n");
+    wait_clk_fraction(0.41);
+    clk_reset_now(12, 0.63);
+    expect_reg(REG_CHANGED, 32'h0, "CHANGED after rst_n");
+    read_status_after_reset(32'h0, "rst_n after a run");
+    $display("CHANGED kept %0d across reg_rst_n and cleared on rst_n", count);
+  endtask
+
   // held words and read data left by the run before must not reach the next one
   task automatic test_steep();
     run_case("steep", 1'b0);
     run_case("shrink", 1'b0);
     run_case("shrink2", 1'b0);
+    changed_resets();
   endtask
 
   task automatic test_tlast();
@@ -1213,6 +1304,7 @@
     shadow_reset();
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
     clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
     clk_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
@@ -1228,8 +1320,8 @@
       "tlast": reg_offset_ns = 1.949;
       default: reg_offset_ns = 1.001;
     endcase
-    $display("test %s: clk period %0.3f ns, regclk period %0.1f ns with offset %0.3f ns, LANES %0d",
-             test_name, clk_high_ns + clk_low_ns, REGCLK_PERIOD_NS, reg_offset_ns, LANES);
+    $display("test %s: clk period %0.3f ns, regclk period %0.1f ns with offset %0.3f ns, LANES %0d, cases %s",
+             test_name, clk_high_ns + clk_low_ns, REGCLK_PERIOD_NS, reg_offset_ns, LANES, case_root);
 
     fork
       run_clk();
