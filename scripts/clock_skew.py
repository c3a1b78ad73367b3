#!/usr/bin/env python3
"""Clock arrival of the flip-flops by stage of the tree and by group, from the
tables that scripts/clock_skew.tcl writes."""
import argparse
import csv
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"clock skew: FAIL, {message}")
    sys.exit(1)


def read_table(path, numeric):
    if not path.exists():
        fail(f"missing {path}")
    rows = []
    with path.open() as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                for key in numeric:
                    row[key] = float(row[key])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number}: cannot read {row}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def stats(values):
    return (len(values), statistics.fmean(values), min(values), max(values), max(values) - min(values))


def table(title, headings, rows):
    print(f"\n{title}\n")
    rows = [list(row) + [""] * (len(headings) - len(row)) for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    for row in [headings, ["-" * width for width in widths], *rows]:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def group_rows(groups, limit=None):
    rows = []
    for name, values in groups:
        count, mean, low, high, spread = stats(values)
        rows.append([name, count, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{spread:.1f}"])
    return rows


GROUP_HEADINGS = ["group", "flops", "mean", "min", "max", "spread"]


def ends(groups, count):
    """The groups with the earliest flip-flops, a gap, and those with the latest."""
    early = sorted(groups.items(), key=lambda item: min(item[1]))[:count]
    late = sorted(groups.items(), key=lambda item: max(item[1]))[-count:]
    return early + [("...", [0.0])] + [item for item in late if item not in early]


class Tree:
    def __init__(self, folder, corner):
        self.folder = folder
        self.nodes = {row["node"]: row for row in read_table(
            folder / f"tree_{corner}.tsv",
            ["level", "x", "y", "in_arrival", "out_arrival", "in_slew", "out_slew", "loads", "flops",
             "nodes", "others", "wire_um", "wire_ff", "hpwl_um"])}
        self.sinks = read_table(folder / f"sinks_{corner}.tsv", ["x", "y", "arrival", "early", "late", "slew"])
        self.others = read_table(folder / f"others_{corner}.tsv", ["x", "y"]) \
            if (folder / f"others_{corner}.tsv").stat().st_size > 0 else []
        self.macros = read_table(folder / f"macros_{corner}.tsv", ["x_min", "y_min", "x_max", "y_max"])
        self.die = next((row for row in self.macros if row["macro"] == "die"), None)
        if self.die is None:
            fail("no die row in the macro table")
        self.macros = [row for row in self.macros if row["macro"] != "die"]
        for sink in self.sinks:
            if sink["driver"] not in self.nodes:
                fail(f"{sink['sink']} is driven by {sink['driver']}, which is not in the tree")
            sink["path"] = self.path(sink["driver"])
            sink["gate"] = next((node for node in sink["path"] if self.nodes[node]["kind"] == "gate"), None)

    def path(self, node):
        chain = []
        while node != "port":
            chain.append(node)
            node = self.nodes[node]["parent"]
        return chain[::-1]

    def stages(self, sink):
        """(node, wire delay into it, cell delay) from the root down, then the leaf wire."""
        previous = None
        rows = []
        for node in sink["path"]:
            row = self.nodes[node]
            wire = row["in_arrival"] - (self.nodes[previous]["out_arrival"] if previous else 0.0)
            rows.append((node, wire, row["out_arrival"] - row["in_arrival"]))
            previous = node
        leaf_wire = sink["arrival"] - self.nodes[previous]["out_arrival"]
        return rows, leaf_wire

    def memory_row(self):
        """Lowest and highest edge of the memories."""
        if not self.macros:
            return None
        return min(row["y_min"] for row in self.macros), max(row["y_max"] for row in self.macros)


def region(tree, x, y):
    rows = tree.memory_row()
    width = tree.die["x_max"]
    side = "west" if x < width / 3 else "east" if x > 2 * width / 3 else "middle"
    if rows is None:
        return side
    low, high = rows
    band = "below memories" if y < low else "above memories" if y > high else "beside memories"
    return f"{band}, {side}"


def report(tree, corner, extremes):
    sinks = tree.sinks
    arrivals = [sink["arrival"] for sink in sinks]
    count, mean, low, high, spread = stats(arrivals)
    print(f"clock arrival {corner}: {count} flip-flops, {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps, "
          f"skew {spread:.1f} ps")

    # extreme sinks, stage by stage
    ranked = sorted(sinks, key=lambda sink: sink["arrival"])
    for label, sink in [("earliest", ranked[0]), ("latest", ranked[-1])]:
        stages, leaf_wire = tree.stages(sink)
        rows = []
        for node, wire, cell in stages:
            row = tree.nodes[node]
            rows.append([f"{int(row['level'])} {node}", row["master"], f"{row['x']:.1f},{row['y']:.1f}",
                         f"{wire:.1f}", f"{cell:.1f}", f"{row['out_arrival']:.1f}", int(row["loads"]),
                         f"{row['wire_um']:.0f}", f"{row['hpwl_um']:.0f}", f"{row['out_slew']:.1f}"])
        rows.append([f"sink {sink['sink']}", sink["master"], f"{sink['x']:.1f},{sink['y']:.1f}",
                     f"{leaf_wire:.1f}", "", f"{sink['arrival']:.1f}", "", "", "", f"{sink['slew']:.1f}"])
        table(f"{label} flip-flop, {sink['arrival']:.1f} ps, {region(tree, sink['x'], sink['y'])}, "
              f"{'behind ' + sink['gate'] if sink['gate'] else 'free'}",
              ["level node", "cell", "x,y (um)", "wire (ps)", "cell (ps)", "out (ps)", "loads", "routed (um)",
               "hpwl (um)", "slew (ps)"], rows)

    # arrival by component over the distribution
    components = {}
    for sink in sinks:
        stages, leaf_wire = tree.stages(sink)
        parts = {"buffer cells above gate or leaf": 0.0, "wires above leaf": 0.0, "gate cell": 0.0,
                 "buffers below gate": 0.0, "leaf wire": leaf_wire, "root and port": 0.0}
        below_gate = False
        for index, (node, wire, cell) in enumerate(stages):
            kind = tree.nodes[node]["kind"]
            if index == 0:
                parts["root and port"] += wire + cell
                continue
            parts["wires above leaf"] += wire
            if kind == "gate":
                parts["gate cell"] += cell
                below_gate = True
            elif below_gate:
                parts["buffers below gate"] += cell
            else:
                parts["buffer cells above gate or leaf"] += cell
        parts["levels"] = len(stages)
        for key, value in parts.items():
            components.setdefault(key, []).append(value)
    rows = []
    for key, values in components.items():
        if key == "levels":
            continue
        average = statistics.fmean(values)
        # skew left if this part were the same for every flip-flop
        flattened = [arrival - value + average for arrival, value in zip(arrivals, values)]
        rows.append([key, f"{average:.1f}", f"{min(values):.1f}", f"{max(values):.1f}",
                     f"{statistics.pstdev(values):.1f}", f"{max(flattened) - min(flattened):.1f}"])
    table("arrival by part of the path (ps); last column: skew if that part were equal for all",
          ["part", "mean", "min", "max", "std dev", "skew then"], rows)

    # groups
    def grouped(key):
        groups = {}
        for sink in sinks:
            groups.setdefault(key(sink), []).append(sink["arrival"])
        return groups

    groups = grouped(lambda sink: "gated" if sink["gate"] else "free")
    table("free and gated flip-flops (ps)", GROUP_HEADINGS, group_rows(sorted(groups.items())))

    levels = grouped(lambda sink: f"{len(sink['path'])} levels, {'gated' if sink['gate'] else 'free'}")
    table("by depth of the path (ps)", GROUP_HEADINGS, group_rows(sorted(levels.items())))

    regions = grouped(lambda sink: region(tree, sink["x"], sink["y"]))
    table("by region of the die (ps)", GROUP_HEADINGS, group_rows(sorted(regions.items())))

    gates = grouped(lambda sink: sink["gate"] or "(free)")
    rows = group_rows(ends(gates, extremes))
    for row in rows:
        node = tree.nodes.get(row[0])
        if node:
            rest = [sink["arrival"] for sink in sinks if sink["gate"] != row[0]]
            row += [f"{max(rest) - min(rest):.1f}", f"{node['x']:.0f},{node['y']:.0f}", int(node["level"]),
                    f"{node['in_arrival']:.1f}", f"{node['out_arrival'] - node['in_arrival']:.1f}", node["master"]]
        elif row[0] == "...":
            del row[1:]
    table(f"by clock gate, the {extremes} with the earliest and the latest flip-flops of {len(gates)} (ps)",
          GROUP_HEADINGS + ["skew without", "gate x,y", "level", "gate in", "gate delay", "gate cell"], rows)

    leaves = grouped(lambda sink: sink["driver"])
    rows = group_rows(ends(leaves, extremes))
    for row in rows:
        node = tree.nodes.get(row[0])
        if node:
            row += [node["master"], int(node["loads"]), f"{node['wire_um']:.0f}", f"{node['out_arrival']:.1f}",
                    f"{node['x']:.0f},{node['y']:.0f}"]
        elif row[0] == "...":
            del row[1:]
    table(f"by leaf driver, the {extremes} with the earliest and the latest flip-flops of {len(leaves)} (ps)",
          GROUP_HEADINGS + ["cell", "loads", "wire (um)", "driver out", "x,y"], rows)

    def binned(values, edges):
        for edge in edges:
            if values <= edge:
                return f"<= {edge}"
        return f"> {edges[-1]}"

    fanouts = grouped(lambda sink: binned(tree.nodes[sink["driver"]]["loads"], [8, 16, 20, 24]))
    table("by loads of the leaf driver (ps)", GROUP_HEADINGS,
          group_rows(sorted(fanouts.items(), key=lambda item: float(item[0].split()[-1]) +
                            (0.5 if item[0].startswith(">") else 0))))
    wires = grouped(lambda sink: binned(tree.nodes[sink["driver"]]["wire_um"], [50, 100, 150, 200, 300]))
    table("by routed wire of the leaf net (ps)", GROUP_HEADINGS,
          group_rows(sorted(wires.items(), key=lambda item: float(item[0].split()[-1]) +
                            (0.5 if item[0].startswith(">") else 0))))

    # nets above the leaves that carry a memory's clock gate
    memory_gates = {node for node, row in tree.nodes.items()
                    if row["kind"] == "gate" and int(row["flops"]) == 0 and int(row["nodes"]) == 0}
    upper = {tree.nodes[node]["parent"] for node in memory_gates}
    by_upper = grouped(lambda sink: "below a net with a memory gate"
                       if any(node in upper for node in sink["path"]) else "other")
    table(f"flip-flops below the nets that carry the {len(memory_gates)} memory gates (ps)", GROUP_HEADINGS,
          group_rows(sorted(by_upper.items())))
    rows = []
    for node in sorted(memory_gates):
        row = tree.nodes[node]
        parent = tree.nodes[row["parent"]]
        under = [sink["arrival"] for sink in sinks if row["parent"] in sink["path"]]
        rows.append([node, row["master"], f"{row['x']:.0f},{row['y']:.0f}", row["parent"], parent["master"],
                     int(parent["level"]), int(parent["loads"]), f"{parent['wire_um']:.0f}",
                     f"{parent['out_arrival'] - parent['in_arrival']:.1f}", f"{parent['out_slew']:.1f}",
                     f"{statistics.fmean(under) - mean:+.1f}" if under else "",
                     f"{max(under) - mean:+.1f}" if under else ""])
    table("memory clock gates and the nets that carry them; flip-flops below from the mean",
          ["gate", "cell", "x,y", "driver", "driver cell", "level", "loads", "wire (um)", "delay (ps)",
           "slew (ps)", "mean", "max"], rows)
    if upper:
        level = statistics.mode(tree.nodes[driver]["level"] for driver in upper)
        peers = [row["out_arrival"] - row["in_arrival"] for name, row in tree.nodes.items()
                 if row["kind"] == "buffer" and name not in upper and row["level"] == level and int(row["flops"]) == 0]
        if peers:
            print(f"\nother buffers of level {int(level)} that drive no flip-flop: {len(peers)}, delay "
                  f"{statistics.fmean(peers):.1f} ps mean, {min(peers):.1f} to {max(peers):.1f} ps")


def gate_balance(tree):
    """{gate: (level, input arrival, gate delay, subtree delay, flops, mean, min, max)}, arrivals from the mean."""
    mean = statistics.fmean(sink["arrival"] for sink in tree.sinks)
    members = {}
    for sink in tree.sinks:
        if sink["gate"]:
            members.setdefault(sink["gate"], []).append(sink["arrival"])
    found = {}
    for gate, arrivals in members.items():
        node = tree.nodes[gate]
        found[gate] = (int(node["level"]), node["in_arrival"] - mean, node["out_arrival"] - node["in_arrival"],
                       statistics.fmean(arrivals) - node["out_arrival"], len(arrivals),
                       statistics.fmean(arrivals) - mean, min(arrivals) - mean, max(arrivals) - mean)
    return found


def compare(tree, other, extremes):
    """Offsets from each layout's mean arrival, flip-flop by flip-flop and gate by gate."""
    print(f"\n\ncomparison with {other.folder}")
    own = {sink["sink"]: sink for sink in tree.sinks}
    theirs = {sink["sink"]: sink for sink in other.sinks}
    common = sorted(set(own) & set(theirs))
    if not common:
        fail("the two layouts share no flip-flop")
    own_mean = statistics.fmean(sink["arrival"] for sink in tree.sinks)
    their_mean = statistics.fmean(sink["arrival"] for sink in other.sinks)
    print(f"{len(common)} flip-flops in both; mean {own_mean:.1f} ps here, {their_mean:.1f} ps there")

    def moved(key):
        groups = {}
        for name in common:
            change = (own[name]["arrival"] - own_mean) - (theirs[name]["arrival"] - their_mean)
            groups.setdefault(key(own[name]), []).append(change)
        return groups

    table("change of the offset from the mean arrival, here less there (ps)", GROUP_HEADINGS,
          group_rows(sorted(moved(lambda sink: "gated" if sink["gate"] else "free").items())))
    table("the same by region of the die (ps)", GROUP_HEADINGS,
          group_rows(sorted(moved(lambda sink: region(tree, sink["x"], sink["y"])).items())))

    own_gates = gate_balance(tree)
    their_gates = gate_balance(other)
    both = [gate for gate in own_gates if gate in their_gates]
    ranked = sorted(both, key=lambda gate: own_gates[gate][5])
    rows = []
    for gate in ranked[:extremes] + [None] + ranked[-extremes:]:
        if gate is None:
            rows.append(["..."] + [""] * 9)
            continue
        here, there = own_gates[gate], their_gates[gate]
        rows.append([gate, here[4], f"{here[0]}/{there[0]}", f"{here[1]:.1f}/{there[1]:.1f}",
                     f"{here[2]:.1f}/{there[2]:.1f}", f"{here[3]:.1f}/{there[3]:.1f}",
                     f"{here[5]:.1f}/{there[5]:.1f}", f"{here[6]:.1f}/{there[6]:.1f}",
                     f"{here[7]:.1f}/{there[7]:.1f}", f"{here[5] - there[5]:+.1f}"])
    table("clock gates, here/there: level, gate input and flip-flops from the mean, gate and subtree delay (ps)",
          ["gate", "flops", "level", "gate in", "gate delay", "subtree", "mean", "min", "max", "change"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="SKEW_DIR of scripts/clock_skew.tcl")
    parser.add_argument("corner", choices=["SS", "TT", "FF"])
    parser.add_argument("--extremes", type=int, default=8, help="groups shown at each end")
    parser.add_argument("--against", type=Path, help="SKEW_DIR of another layout or parasitics to compare with")
    arguments = parser.parse_args()
    tree = Tree(arguments.folder, arguments.corner)
    report(tree, arguments.corner, arguments.extremes)
    if arguments.against:
        compare(tree, Tree(arguments.against, arguments.corner), arguments.extremes)


if __name__ == "__main__":
    main()
