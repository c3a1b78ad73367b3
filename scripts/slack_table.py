#!/usr/bin/env python3
"""Worst setup and hold slack by capture clock and by port group, from a sign-off run.

usage: slack_table.py RUN_DIR

Reads timing/MODE/CORNER/sta.tsv of the run. A register endpoint takes the clock
of its register's clock pin; a port path goes to the group of its port.
"""
import re
import sys
from pathlib import Path

groups = ("tile_", "res_", "reg_", "scan_")
run = Path(sys.argv[1])
tables = sorted(run.glob("timing/*/*/sta.tsv"))
if not tables:
    sys.exit(f"slack_table: no timing/*/*/sta.tsv in {run}")

worst = {}


def keep(key, value):
    if key not in worst or value < worst[key]:
        worst[key] = value


for table in tables:
    mode, corner = table.parent.parent.name, table.parent.name
    clock_of = {}
    slacks = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                sys.exit(f"slack_table: unparsed line in {table}: {line}")
            slacks.append(fields)
    if not slacks:
        sys.exit(f"slack_table: no slack lines in {table}")
    for _, _, kind, _, value, endpoint, startpoint in slacks:
        if kind not in ("setup", "hold", "output setup", "output hold"):
            continue
        check = "setup" if "setup" in kind else "hold"
        value = float(value)
        for port, direction in ((startpoint, "input"), (endpoint, "output")):
            name = re.sub(r"\[\d+\]$", "", port)
            if "/" not in port and name.startswith(groups):
                keep((mode, corner, check, f"{direction} {name.split('_')[0]}_*"), value)
        instance = endpoint.rsplit("/", 1)[0]
        if "/" in endpoint and instance in clock_of:
            keep((mode, corner, check, f"clock {clock_of[instance]}"), value)

print(f"{'mode':6s} {'corner':6s} {'check':6s} {'group':16s} {'worst slack (ps)':>16s}")
for key in sorted(worst):
    mode, corner, check, group = key
    print(f"{mode:6s} {corner:6s} {check:6s} {group:16s} {worst[key] * 1000:16.1f}")
