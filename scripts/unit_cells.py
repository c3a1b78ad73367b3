#!/usr/bin/env python3
"""Cells, flip-flops and area of each unit in a flat netlist.

usage: unit_cells.py NETLIST [--csv FILE]

Registers, memories and clock gates keep their unit's instance path. Other
logic loses it in flat synthesis, so a gate is given to the units whose
registers, memories or output ports its fan-out reaches, shared equally where
it reaches several. Cells that the layout adds are counted by class from the
names that the layout steps give them.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
lef_files = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [platform / "lef" / f"{memory}.lef" for memory in ("fakeram_256x128", "fakeram_256x64")]

# layout classes by instance name
layout_classes = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|gate_sizing)\d+$")),
    ("timing repair logic", re.compile(r"^remap\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")),
    ("clock tree buffers", re.compile(r"^clk(buf|load)_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("taps and row ends", re.compile(r"^(TAP_|PHY_EDGE_|TAPCELL)")),
    ("fill", re.compile(r"^FILLER_")),
]
unit_names = {
    "g_lane[0]": "sample lane 0",
    "g_lane[1]": "sample lane 1",
    "u_rst_clk": "reset synchronizers",
    "u_rst_regclk": "reset synchronizers",
}


def read_lef(paths):
    masters = {}
    for path in paths:
        if not path.exists():
            sys.exit(f"unit_cells: missing LEF {path}")
        name = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"area": 0.0, "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_netlist(path, masters):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+mvs_engine\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit("unit_cells: no module mvs_engine")
    outputs = set()
    cells = []
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"output\s+(\[[^\]]+\]\s*)?(.+)$", statement, re.S)
        if declaration:
            for port in declaration.group(2).split(","):
                outputs.add(port.strip())
            continue
        if re.match(r"(input|inout|wire|assign|reg)\b", statement):
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"unit_cells: unparsed statement: {statement[:80]}")
        master, name, connections = instance.groups()
        if master not in masters:
            sys.exit(f"unit_cells: no LEF view of {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net
        cells.append((name.lstrip("\\"), master, pins))
    return cells, outputs


def port_of(net):
    return re.sub(r"\s*\[\d+\]$", "", net.lstrip("\\"))


def classify(name):
    for label, pattern in layout_classes:
        if pattern.match(name):
            return label
    return None


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--csv")
    parser.add_argument("--instances", help="write each cell's unit, for the placement picture")
    args = parser.parse_args()

    masters = read_lef(lef_files)
    cells, outputs = read_netlist(args.netlist, masters)

    # unit of each named cell
    owner = {}
    for name, master, pins in cells:
        if "." in name:
            owner[name] = unit_names.get(name.split(".")[0], name.split(".")[0])
        elif classify(name) is None and not re.match(r"^_\d+_$", name):
            sys.exit(f"unit_cells: no class for instance {name}")

    # loads of each net
    loads = defaultdict(list)
    for name, master, pins in cells:
        for pin, net in pins.items():
            if pin not in masters[master]["outputs"]:
                for bit in net.strip("{} ").split(","):
                    loads[bit.strip()].append(name)
    by_name = {name: (master, pins) for name, master, pins in cells}

    # units reached through the fan-out, stopping at named cells and ports
    reached = {}
    sys.setrecursionlimit(100000)

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        master, pins = by_name[name]
        units = set()
        for pin, net in pins.items():
            if pin not in masters[master]["outputs"]:
                continue
            if port_of(net) in outputs:
                units.add("ports")
            for load in loads[net]:
                if load in owner:
                    units.add(owner[load])
                elif classify(load) in (None, "hold buffers", "timing repair buffers",
                                        "timing repair logic", "slew and load repair", "port buffers"):
                    units |= reach(load)
        reached[name] = frozenset(units)
        return reached[name]

    count = Counter()
    flops = Counter()
    area = Counter()
    unreached = 0
    for name, master, pins in cells:
        cell_area = masters[master]["area"]
        label = classify(name)
        if name in owner:
            unit = owner[name]
            count[unit] += 1
            area[unit] += cell_area
            if is_flop(master):
                flops[unit] += 1
        elif label is not None:
            count[label] += 1
            area[label] += cell_area
            if is_flop(master):
                flops[label] += 1
        else:
            units = reach(name) - {"ports"} or reach(name)
            if not units:
                unreached += 1
                units = {"unreached"}
            for unit in units:
                count[unit] += 1 / len(units)
                area[unit] += cell_area / len(units)

    if args.instances:
        with open(args.instances, "w") as out:
            for name, master, pins in cells:
                if name in owner:
                    unit = owner[name]
                elif classify(name) not in (None, "timing repair buffers", "timing repair logic",
                                            "slew and load repair", "port buffers"):
                    unit = classify(name)
                else:
                    units = reach(name) - {"ports"} or reach(name)
                    unit = next(iter(units)) if len(units) == 1 else "shared"
                out.write(f"{name} {unit.replace(' ', '_')}\n")

    rows = sorted(count, key=lambda unit: (unit in dict(layout_classes), -area[unit]))
    print(f"{'unit':32s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for unit in rows:
        print(f"{unit:32s} {count[unit]:8.0f} {flops[unit]:7d} {area[unit]:10.1f}")
    print(f"{'total':32s} {sum(count.values()):8.0f} {sum(flops.values()):7d} {sum(area.values()):10.1f}")
    if unreached:
        print(f"unit_cells: {unreached} gates reach no register, memory or port")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,cells,flops,area_um2\n")
            for unit in rows:
                out.write(f"{unit},{count[unit]:.0f},{flops[unit]},{area[unit]:.1f}\n")


main()
