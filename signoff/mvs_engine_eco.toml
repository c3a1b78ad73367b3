include = ["signoff/mvs_engine.limits.toml", "signoff/mvs_engine.common.toml"]
design = "designs/mvs_engine_eco.json"

# Gate-level runs on the final netlist take up to 15 minutes each, so every
# time-out is tripled, as in the grade's own configurations.
patience = 3

[vars]
synth = "build/mvs_engine/eco/synth"
pnr = "build/mvs_engine/pnr"

# The reference for equivalence is the released synthesized netlist with the
# patch's cones spliced in, proved equal to the patched RTL in parts.
[files]
synth = "$synth/mvs_engine_spliced.v"
def = "$pnr/11_eco.def"
gds = "$pnr/11_eco.gds"

# The CHANGED register and the register port repair are added by an ECO on the
# leakage-recovered layout of release 1.3, which keeps its pins, outline,
# placement and clock tree.
[frozen]
start = "$pnr/10_vt.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "functional ECO of releases 1.4 and 1.5 on the released layout: new cells in gaps, no start cell moved"
# The 32 flip-flops of CHANGED are new sinks of existing free clk leaves:
# candidate 0's held cost and its load flag, the registered change of a pixel,
# and the count and held value of CHANGED. The three stages of the register
# port's copy of rst_n are new sinks of free regclk leaves.
# The register port repair leaves 86 gates of the released front end
# without loads (the read data and state multiplexers that its new cones
# replace), and the ECO removes them; the list is the ECO stage's own record of
# removed cells, 11_eco_changes.txt.
except = ["u_candidate_select.first_load*", "u_candidate_select.first_cost*", "u_candidate_select.pixel_changed*",
  "u_sequencer.changed_count*", "u_sequencer.changed_last*", "u_reg_port.clk_rst_stage*",
  "_068141_", "_068867_", "_069163_", "_069164_", "_069165_", "_069166_", "_069167_", "_069168_",
  "_069169_", "_069170_", "_069171_", "_069172_", "_069173_", "_069174_", "_069175_", "_069176_",
  "_069177_", "_069178_", "_069179_", "_069180_", "_069181_", "_069182_", "_069183_", "_069184_",
  "_069185_", "_069186_", "_069187_", "_069188_", "_069189_", "_069190_", "_069191_", "_069192_",
  "_069193_", "_069194_", "_069555_", "_082837_", "_083046_", "_083048_", "_083049_", "_083050_",
  "_083051_", "_083052_", "_083053_", "_083054_", "_083055_", "_083056_", "_083057_", "_083058_",
  "_083059_", "_083060_", "_083061_", "_083062_", "_083063_", "_083064_", "_083065_", "_083066_",
  "_083067_", "_083068_", "_083069_", "_083070_", "_083071_", "_083072_", "_083073_", "_083074_",
  "_083075_", "_083076_", "_083077_", "_083078_", "_083079_", "_096047_", "_096048_", "_097412_",
  "_103887_", "_103945_", "_104001_", "_104003_", "_108114_", "_108115_", "_110378_", "_110379_",
  "_110978_", "_112625_", "rebuffer1472", "rebuffer1787", "rebuffer6799", "rebuffer7697"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "889" }

# Register clock gating keeps the workload's power at TT to at most 35 mW, as in
# release 1.2, with the new register in place.
[[goal]]
figure = "power_mw"
max = 35.0

# Release 1.2's outline, which the ECO keeps.
[[goal]]
figure = "die_area_um2"
max = 42578.3

# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# The patch of 303 to 306 cells and two repair cells for each of its 35
# flip-flops, fill aside (specification, Register port repair).
[[goal]]
figure = "cells_added"
max = 380

# Vt swaps and resizing of start cells by the ECO's timing repair.
[[goal]]
figure = "cells_resized"
max = 200

# The design file passes the patched case folder, which names the run.
[power]
workload = "test=workload,cases=cases"

# The register port tests of release 1.5, so that coverage and the mutants see
# the front end's handshake, resets and acknowledge latency.
[[extra_bench]]
top = "reg_port_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tests/reg_port/reg_port_tb.sv"]
plusargs = ["+test=ack_fall_request", "+test=short_reg_reset", "+test=clk_reset_write", "+test=short_clk_reset"]
