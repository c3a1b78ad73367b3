# The parts of the block's sign-off configurations that both speed grades and
# both stages share: memories, crossings, inserted scan ports and the power
# check's feed points. Each configuration includes it beside its grade's locked
# limits.

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# register port into the clk domain
[[crossing]]
scheme = "synchroniser"
from = ["*req_level"]
reason = "request level of the four-phase register port, raised and lowered on regclk"

[[crossing]]
scheme = "qualified"
from = ["*hold_write", "*hold_addr", "*hold_wdata"]
reason = "held on regclk from before the request level rises until it falls, and read on clk only after its synchronizer"

# register file back to the regclk domain
[[crossing]]
scheme = "synchroniser"
from = ["*ack_level"]
reason = "acknowledge level of the register file"

[[crossing]]
scheme = "qualified"
from = ["*rdata_hold"]
reason = "read data held on clk from before the acknowledge level rises until the request level falls"

[[crossing]]
scheme = "synchroniser"
from = ["*clk_reset_flag"]
reason = "stretched reset state of the clk domain"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously at the pins and released through a two-flop synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains after global placement"

# Feed points are the bump sites of the processor, a 50 um staggered array for
# each rail, each on the nearest M9 strap of its rail. Generated from the final
# DEF by scripts/bump_sites.py.
[power]
mode = "func"
sources.VDD = [["M9", 27.420, 25.000], ["M9", 76.020, 25.000], ["M9", 124.620, 25.000], ["M9", 173.220, 25.000], ["M9", 227.220, 25.000], ["M9", 27.420, 75.000], ["M9", 76.020, 75.000], ["M9", 124.620, 75.000], ["M9", 173.220, 75.000], ["M9", 227.220, 75.000], ["M9", 27.420, 125.000], ["M9", 76.020, 125.000], ["M9", 124.620, 125.000], ["M9", 173.220, 125.000], ["M9", 227.220, 125.000]]
sources.VSS = [["M9", 51.720, 50.000], ["M9", 100.320, 50.000], ["M9", 148.920, 50.000], ["M9", 197.520, 50.000], ["M9", 246.120, 50.000], ["M9", 51.720, 100.000], ["M9", 100.320, 100.000], ["M9", 148.920, 100.000], ["M9", 197.520, 100.000], ["M9", 246.120, 100.000], ["M9", 51.720, 150.000], ["M9", 100.320, 150.000], ["M9", 148.920, 150.000], ["M9", 197.520, 150.000], ["M9", 246.120, 150.000]]
