#!/usr/bin/env python3
import gzip
import os
import re
import sys
from pathlib import Path

if len(sys.argv) < 4:
    sys.exit("usage: cell_models.py LOGIC_MODELS OUT LIBERTY..")
logic_models = Path(sys.argv[1])
out = Path(sys.argv[2])
libraries = [Path(name) for name in sys.argv[3:]]
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# cells of the Liberty files against the models written from them
cells = []
for library in libraries:
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rt") as handle:
        cells += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)
if not cells:
    sys.exit(f"no cells in {' '.join(map(str, libraries))}")
text = logic_models.read_text()
modelled = set(re.findall(r"^module\s+(\w+)\s*\(", text, re.M))

# Clock gates get no model from Liberty, whose latch output has no function,
# so they get the one below. Any other cell without a model stops the run.
clock_gates = sorted(cell for cell in cells if cell.startswith("ICG") and cell not in modelled)
missing = sorted(set(cells) - modelled - set(clock_gates))
if missing:
    sys.exit(f"{len(missing)} cells without a model in {logic_models}: {', '.join(missing[:8])}")

# taps, fillers and decaps have no signal pins, so they get empty modules
physical = []
for lef in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
    for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", lef.read_text(), re.S):
        uses = re.findall(r"\n\s*PIN\s+\S+.*?\n\s*USE\s+(\w+)", body, re.S)
        if macro not in modelled and all(use in ("POWER", "GROUND") for use in uses):
            physical.append(macro)
if not physical:
    sys.exit(f"no tap or filler cells in {platform / 'lef'}")

with open(out, "w") as handle:
    handle.write(text)
    for gate in clock_gates:
        handle.write(f"""
module {gate} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    for macro in physical:
        handle.write(f"\nmodule {macro};\nendmodule\n")
print(f"{out}: {len(modelled)} cells from Liberty, {len(clock_gates)} clock gates, {len(physical)} physical cells")
