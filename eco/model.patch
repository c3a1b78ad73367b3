--- a/model/mvs_model.py
+++ b/model/mvs_model.py
@@ -32,6 +32,7 @@
 REG_PERF_CYCLES = 0x0018
 REG_RUN_CYCLES = 0x001C
 REG_ID = 0x0020
+REG_CHANGED = 0x0024
 REG_VIEW_BASE = 0x0100
 REG_VIEW_STRIDE = 0x0040
 ENGINE_ID = 0x4D565301
@@ -314,7 +315,8 @@
     names = ("samples", "in_tile", "out_of_tile", "w_nonpositive", "zero_variance_ref",
              "zero_variance_src", "ncc_clamp_high", "ncc_clamp_low", "view_cost_clamp",
              "perturb_saturations", "homography_saturations", "pixels", "ties",
-             "ties_distinct_planes", "halo_partner_writes", "paired_writes")
+             "ties_distinct_planes", "halo_partner_writes", "paired_writes", "own_ties",
+             "last_pixel_changes", "later_beats_better")
     events = dict((name, 0) for name in names)
     events["winner_index"] = [0] * CANDIDATES
     return events
@@ -330,6 +332,9 @@
         self.reset_registers()
 
     def reset_registers(self):
+        self.status = 0
+        self.perf_cycles = 0
+        self.changed = 0
         self.iter_halves = DEFAULT_ITER_HALVES
         self.seed = DEFAULT_SEED
         self.perturb_reg = DEFAULT_PERTURB
@@ -352,6 +357,31 @@
             if offset % 4 == 0 and offset // 4 < 12:
                 self.views[view][offset // 4] = to_signed(data, 24)
 
+    def read_register(self, address):
+        if address == REG_STATUS:
+            return self.status
+        if address == REG_ITER_HALVES:
+            return self.iter_halves
+        if address == REG_SEED:
+            return self.seed
+        if address == REG_PERTURB:
+            return self.perturb_reg
+        if address == REG_PERF_START:
+            return self.perf_start
+        if address == REG_PERF_CYCLES:
+            return self.perf_cycles
+        if address == REG_RUN_CYCLES:
+            raise ModelError("RUN_CYCLES counts clk cycles, which the model does not keep")
+        if address == REG_ID:
+            return ENGINE_ID
+        if address == REG_CHANGED:
+            return self.changed
+        if REG_VIEW_BASE <= address < REG_VIEW_BASE + VIEWS * REG_VIEW_STRIDE:
+            view, offset = divmod(address - REG_VIEW_BASE, REG_VIEW_STRIDE)
+            if offset % 4 == 0 and offset // 4 < 12:
+                return self.views[view][offset // 4] & 0xFFFFFFFF
+        return 0
+
     # load
 
     def write_beat(self, code, index, data):
@@ -495,6 +525,8 @@
         own_memory = self.hyp[color]
         other = 1 - color
         pending = None
+        changed = 0
+        best = 0
         view_keys = [[None] * WINDOW_SAMPLES for _ in range(VIEWS)]
         for hx, hy in pass_order(color):
             events["pixels"] += 1
@@ -542,7 +574,13 @@
                 events["ties"] += 1
                 if any(planes[index] != planes[best] for index in tied):
                     events["ties_distinct_planes"] += 1
+                if best == 0:
+                    events["own_ties"] += 1
             events["winner_index"][best] += 1
+            if best != 0:
+                changed += 1
+                if any(costs[index] < costs[0] for index in range(1, best)):
+                    events["later_beats_better"] += 1
             decided = pack_hypothesis(planes[best][0], planes[best][1], planes[best][2], costs[best])
 
             # write-back
@@ -561,6 +599,9 @@
                 own_memory[address] = (partner << 64) | decided
             else:
                 own_memory[address] = (decided << 64) | partner
+        if best != 0:
+            events["last_pixel_changes"] += 1
+        self.changed = changed
         return state
 
     def unload(self):
@@ -568,16 +609,21 @@
 
     def run(self, beats, keep_keys=False):
         started = time.time()
+        self.status = 0
+        self.perf_cycles = 0
+        self.changed = 0
         flags, taken = self.load(beats)
         if taken != len(beats):
             raise ModelError("%d tile beats left after the load ended" % (len(beats) - taken))
         state = self.seed if self.seed else 1
         events = new_events()
         halves = []
+        changed = [self.changed]
         first_keys = None
         for count in range(self.iter_halves):
             keys = []
             state = self.half_iteration(count & 1, state, keys, events)
+            changed.append(self.changed)
             timing = fetch_timing(keys, self.lanes, self.perf_start if count == 0 else -1, self.depth)
             halves.append(timing)
             if count == 0 and keep_keys:
@@ -585,10 +631,13 @@
         results = self.unload()
         status = STATUS_DONE | flags | ((self.iter_halves & 0xFF) << 16)
         perf = halves[0]["perf_cycles"] if halves else 0
+        self.status = status
+        self.perf_cycles = perf
         return {
             "results": results,
             "status": status,
             "perf_cycles": perf,
+            "changed": changed,
             "beats_taken": taken,
             "halves": halves,
             "events": events,
@@ -673,6 +722,10 @@
     return "\n".join(lines)
 
 
+def format_changed(values):
+    return " ".join("%d" % value for value in values)
+
+
 def format_events(events):
     names = [name for name in events if name != "winner_index"]
     text = ", ".join("%s %d" % (name, events[name]) for name in names)
@@ -709,6 +762,15 @@
     for label, model_value, file_value in zip(labels, wanted, info):
         if model_value != file_value:
             failures.append("%s: model %X, info.hex %X" % (label, model_value, file_value))
+    changed_path = os.path.join(folder, "changed.hex")
+    if not os.path.exists(changed_path):
+        failures.append("no changed.hex")
+    else:
+        changed = [int(line, 16) for line in read_hex(changed_path)]
+        if changed != run["changed"]:
+            failures.append("CHANGED by HALVES_DONE: model %s, changed.hex %s"
+                            % (format_changed(run["changed"]), format_changed(changed)))
+    print("  CHANGED by HALVES_DONE: %s" % format_changed(run["changed"]))
     for failure in failures:
         print("  FAIL " + failure)
     print("  %s" % ("FAIL" if failures else "pass"))
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,8 +4,8 @@
 ``mvs_model.py`` is a bit-exact model of the engine in plain Python 3 that needs
 nothing beyond the standard library. It parses the tile stream into the nine
 memories, runs the half-iterations with the arithmetic of the specification,
-writes back hypothesis words as the engine does and returns the 900 result beats
-and the final ``STATUS``. Memory contents persist from one run to the next, as in
+writes back hypothesis words as the engine does and returns the 900 result beats,
+the final ``STATUS`` and the value of ``CHANGED`` after each half-iteration. Memory contents persist from one run to the next, as in
 the engine, and a word read before any load stops the run with an error.
 
 The model also forms the sample stream of the first half-iteration, applies the
@@ -14,6 +14,12 @@
 bundle is taken to reach the fetch stage 12 cycles after it issues. That depth
 moves the prediction by less than 0.05% on the cases (``--depth`` changes it).
 
+Among the event counts, ``last_pixel_changes`` counts the half-iterations whose
+last pixel takes a plane other than its own, ``later_beats_better`` the pixels
+whose winner beats an earlier candidate that had itself beaten candidate 0, and
+``own_ties`` the pixels that keep their own plane against a candidate of equal
+cost. These show which cases exercise the count in ``CHANGED``.
+
 A case folder is checked with::
 
     python3 model/mvs_model.py tests/cases/workload
@@ -98,3 +104,6 @@
      - 8 digits: predicted ``PERF_CYCLES`` (0 without a complete window),
        ``STATUS`` after the run, ``ITER_HALVES`` and the number of lines of
        ``tile.hex``
+   * - ``changed.hex``
+     - 8 digits: the expected ``CHANGED`` while ``STATUS.HALVES_DONE`` reads
+       the line number, from line 0 (always 0) to line ``ITER_HALVES``
