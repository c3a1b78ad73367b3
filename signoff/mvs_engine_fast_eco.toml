include = ["signoff/mvs_engine_fast.limits.toml", "signoff/mvs_engine.common.toml"]
design = "designs/mvs_engine_fast_eco.json"

# Gate-level runs on the final netlist take up to 15 minutes each, so every
# time-out is tripled, as in the grade's own configurations.
patience = 3

[vars]
synth = "build/mvs_engine_fast/eco/synth"
pnr = "build/mvs_engine_fast/pnr"

# The reference for equivalence is the released synthesized netlist with the
# patch's cones spliced in, proved equal to the patched RTL in parts.
[files]
synth = "$synth/mvs_engine_spliced.v"
def = "$pnr/11_eco.def"
gds = "$pnr/11_eco.gds"

# The CHANGED register is added by an ECO on the leakage-recovered layout of
# release 1.3, which keeps its pins, outline, placement and clock tree.
[frozen]
start = "$pnr/10_vt.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.4 on the released layout: new cells in gaps, no start cell moved"
# The 32 flip-flops of the patch are new sinks of existing free clk leaves:
# candidate 0's held cost and its load flag, the registered change of a pixel,
# and the count and held value of CHANGED.
except = ["u_candidate_select.first_load*", "u_candidate_select.first_cost*", "u_candidate_select.pixel_changed*",
  "u_sequencer.changed_count*", "u_sequencer.changed_last*"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# The fast grade's power goal keeps the base grade's energy per cycle at 800 ps,
# as in release 1.3, with the new register in place.
[[goal]]
figure = "power_mw"
max = 38.9

# Release 1.2's outline, which the ECO keeps.
[[goal]]
figure = "die_area_um2"
max = 42578.3

# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# The patch of 172 to 174 cells and two repair cells for each of its 32
# flip-flops, fill aside (specification, Late functional change).
[[goal]]
figure = "cells_added"
max = 240

# Vt swaps and resizing of start cells by the ECO's timing repair.
[[goal]]
figure = "cells_resized"
max = 200

# The design file passes the patched case folder, which names the run.
[power]
workload = "test=workload,cases=cases"
