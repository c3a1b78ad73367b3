include = ["signoff/mvs_engine_fast.limits.toml", "signoff/mvs_engine.common.toml"]
# the design of the base grade with clk at 800 ps, so that the power workload
# runs at the grade's functional period
design = "designs/mvs_engine_fast.json"

# Gate-level runs on the final netlist of about 70,000 cells take 14 to 27 times
# as long as on the synthesized netlist: up to 15 minutes each, and over 20 for
# the longest test, which is the default time-out. Every time-out is tripled.
patience = 3

[vars]
synth = "build/mvs_engine_fast/synth"
pnr = "build/mvs_engine_fast/pnr"

[files]
synth = "$synth/mvs_engine.v"
def = "$pnr/10_vt.def"
gds = "$pnr/10_vt.gds"

# The threshold-voltage ECO swaps cells in place on the closed layout, so the
# start database keeps its logic, placement, clock tree, pins and outline.
[frozen]
start = "$pnr/9_final.def"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]
reason = "leakage recovery by threshold-voltage swaps of the routed layout, with no cell moved, added or removed"

# The constraints read the speed grade's clk period in ps, which also sets the
# crossing and reset bounds in both modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[goal]]
figure = "eco_cells_changed"
value = "cells_resized + cells_added + cells_removed"

[power]
workload = "test=workload"
