include = ["signoff/mvs_engine.limits.toml", "signoff/mvs_engine.common.toml"]
design = "design.json"

# Gate-level runs on the final netlist of about 70,000 cells take 14 to 27 times
# as long as on the synthesized netlist: up to 15 minutes each, and over 20 for
# the longest test, which is the default time-out. Every time-out is tripled.
patience = 3

[vars]
build = "build/mvs_engine"

[files]
synth = "$build/synth/mvs_engine.v"
def = "$build/pnr/9_final.def"
gds = "$build/pnr/9_final.gds"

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

[power]
workload = "test=workload"
