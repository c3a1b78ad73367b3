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
# The register port repair leaves 87 gates of the released front end
# without loads (the read data and state multiplexers that its new cones
# replace), and the ECO removes them; the list is the ECO stage's own record of
# removed cells, 11_eco_changes.txt.
except = ["u_candidate_select.first_load*", "u_candidate_select.first_cost*", "u_candidate_select.pixel_changed*",
  "u_sequencer.changed_count*", "u_sequencer.changed_last*", "u_reg_port.clk_rst_stage*",
  "_075173_", "_075187_", "_075188_", "_075189_", "_075190_", "_075191_", "_075192_", "_075193_",
  "_075194_", "_075195_", "_075196_", "_075197_", "_075198_", "_075340_", "_075341_", "_075473_",
  "_075579_", "_076687_", "_076688_", "_076689_", "_076690_", "_076691_", "_076692_", "_076693_",
  "_076694_", "_076695_", "_076696_", "_076697_", "_076698_", "_076699_", "_076700_", "_076701_",
  "_076702_", "_076703_", "_076704_", "_086055_", "_087112_", "_087115_", "_096624_", "_097183_",
  "_097594_", "_097634_", "_097635_", "_097637_", "_104553_", "_104555_", "_104556_", "_104557_",
  "_104558_", "_104559_", "_104560_", "_104561_", "_104562_", "_104563_", "_104564_", "_104565_",
  "_104566_", "_106210_", "_106212_", "_106213_", "_106222_", "_106223_", "_110066_", "_110067_",
  "_110068_", "_110456_", "_110457_", "_110458_", "_110459_", "_110460_", "_110461_", "_110462_",
  "_110463_", "_110464_", "_110465_", "_110466_", "_110467_", "_110468_", "_110469_", "_110470_",
  "_110471_", "_110472_", "_110473_", "rebuffer2106", "rebuffer2135", "rebuffer6598", "rebuffer8360"]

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
