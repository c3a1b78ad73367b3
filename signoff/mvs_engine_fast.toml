include = ["signoff/mvs_engine_fast.limits.toml", "signoff/mvs_engine.common.toml"]
# the design of the base grade with clk at 800 ps, so that the power workload
# runs at the grade's functional period
design = "designs/mvs_engine_fast.json"

# Gate-level runs on the final netlist of about 70,000 cells take 14 to 27 times
# as long as on the synthesized netlist: up to 15 minutes each, and over 20 for
# the longest test, which is the default time-out. Every time-out is tripled.
patience = 3

[vars]
build = "build/mvs_engine_fast"

[files]
synth = "$build/synth/mvs_engine.v"
def = "$build/pnr/9_final.def"
gds = "$build/pnr/9_final.gds"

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

[power]
workload = "test=workload"
