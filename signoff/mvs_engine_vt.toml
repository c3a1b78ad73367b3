include = ["signoff/mvs_engine.limits.toml", "signoff/mvs_engine.common.toml"]
design = "design.json"

# Gate-level runs on the final netlist of about 70,000 cells take 14 to 27 times
# as long as on the synthesized netlist: up to 15 minutes each, and over 20 for
# the longest test, which is the default time-out. Every time-out is tripled.
patience = 3

[vars]
synth = "build/mvs_engine/synth"
pnr = "build/mvs_engine/pnr"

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
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "889" }

# Register clock gating brings the workload's power at TT to at most 35 mW,
# about 20% under release 1.0's 43.68 mW after its ECO.
[[goal]]
figure = "power_mw"
max = 35.0

# Release 1.2 keeps the RTL of release 1.1 in an outline derived at 56%
# utilization after placement repair, 252.72 by 168.48 um. The die may shrink
# under it and is never grown; the ceiling of the locked limits stays release
# 1.1's outline.
[[goal]]
figure = "die_area_um2"
max = 42578.3

# In the power check of the start layout (layout-5), leakage at the typical
# corner was 1.245 mW, 1.160 mW of it in the memories and 0.085 mW in the cells.
# The bound, kept from release 1.0, asks the swaps to take off over a third of
# the cells' share.
[[goal]]
figure = "leakage_power_mw"
max = 1.215

[[goal]]
figure = "eco_cells_changed"
value = "cells_resized + cells_added + cells_removed"

[power]
workload = "test=workload"
