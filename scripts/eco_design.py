#!/usr/bin/env python3
import argparse
import json
import sys

# Writes a grade's design file for the release 1.4 ECO from design.json: every
# source, bench file, case folder and the model point into the grade's patched
# copy, and each bench run names that copy's cases.
parser = argparse.ArgumentParser()
parser.add_argument("grade")
parser.add_argument("period_ns", type=float)
parser.add_argument("--design", default="design.json")
args = parser.parse_args()

design = json.load(open(args.design))
source = f"build/{args.grade}/eco/src"
cases = f"{source}/tests/cases"

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [cases]
design["bench"]["plusargs"] = [f"{entry} +cases={cases}" for entry in design["bench"]["plusargs"]]
design["model"] = f"{source}/{design['model']}"
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
