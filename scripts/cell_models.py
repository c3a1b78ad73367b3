#!/usr/bin/env python3
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

out_dir = Path(sys.argv[1])
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
library_dir = platform / "lib/NLDM"
out_dir.mkdir(parents=True, exist_ok=True)

# typical corner of every flavour the layout may use
sources = []
for flavour in ("LVT", "RVT", "SLVT"):
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
        if not found:
            sys.exit(f"no {group} {flavour} library in {library_dir}")
        sources.append(found[-1])

# Clock gates are taken out because their Liberty has no function for the
# latch output, and get the model written below.
clock_gates = set()


def strip_clock_gates(text):
    kept = []
    position = 0
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(ICG\w*)\"?\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        clock_gates.add(match.group(1))
        kept.append(text[position:match.start()])
        position = index + 1
    kept.append(text[position:])
    return "".join(kept)

copies = []
for source in sources:
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        text = handle.read()
    copy = out_dir / source.name.removesuffix(".gz")
    copy.write_text(strip_clock_gates(text))
    copies.append(copy)

script = "".join(f"read_liberty -ignore_redef {copy}; " for copy in copies)
script += f"write_verilog -noattr {out_dir / 'asap7_cells.v'}"
subprocess.run(["yosys", "-q", "-p", script], check=True)
for copy in copies:
    copy.unlink()

# taps, fillers and decaps have no signal pins, so they get empty modules
physical = []
for lef in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
    for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", lef.read_text(), re.S):
        uses = re.findall(r"\n\s*PIN\s+\S+.*?\n\s*USE\s+(\w+)", body, re.S)
        if all(use in ("POWER", "GROUND") for use in uses):
            physical.append(macro)
with open(out_dir / "asap7_cells.v", "a") as handle:
    for gate in sorted(clock_gates):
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
print(out_dir / "asap7_cells.v")
