#!/usr/bin/env python3
"""Cone comparison and splicing of two flat gate netlists of the same design.

usage: eco_cones.py compare ORIGINAL.v FRESH.v --units 'U..' [--top-cells 'PATTERN..'] --report FILE LIBERTY..
       eco_cones.py splice ORIGINAL.v FRESH.v --out SPLICED.v --delta DELTA.json [--prefix eco_] --report FILE LIBERTY..
       eco_cones.py match-registers REFERENCE.v CANDIDATE.v --out REFERENCE_OUT.v
           [--record RELEASED.tsv --fresh-record PATCHED.tsv --candidate-out CANDIDATE_OUT.v --report FILE] LIBERTY..

Registers, clock gates and memories pair by instance name; gates and nets do not.
"""
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import Counter, defaultdict

STATE_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def fail(message):
    sys.exit(f"eco_cones: {message}")


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                opens, closes = line.count("{"), line.count("}")
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    opens -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"area": 0.0, "pins": {}, "state": False})
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                    elif kind in STATE_GROUPS and cell is not None:
                        cell["state"] = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.groups()
                        if len(stack) == 2 and key == "area":
                            cell["area"] = float(value)
                        elif len(stack) == 3 and stack[-1] in ("pin", "bus"):
                            if key == "direction":
                                pin["direction"] = value.strip()
                            elif key == "function":
                                pin["function"] = value.strip()
                            elif key == "clock":
                                pin["clock"] = value.strip() == "true"
                stack.extend(["other"] * max(opens - closes, 0))
                for _ in range(max(closes - opens, 0)):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")
    for name, cell in cells.items():
        if not any(p["function"] for p in cell["pins"].values()):
            cell["state"] = True
        cell["inputs"] = sorted(p for p, v in cell["pins"].items() if v["direction"] == "input")
        cell["outputs"] = sorted(p for p, v in cell["pins"].items() if v["direction"] in ("output", "inout"))
    return cells


def compile_function(text, inputs):
    if text.strip() in ("0", "1"):
        return int(text.strip())
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            fail(f"function {text} names {name}, which is no input")
    return compile(expression, text, "eval")


# netlist
INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(cell):
    name = plain(cell)
    return name.split(".", 1)[0] if "." in name else "top"


class Netlist:
    def __init__(self, path, library):
        self.path = path
        text = open(path).read()
        self.text = text
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path} holds assign statements, which this reader does not take")
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            fail(f"{path} must hold one flat module")
        self.inputs, self.outputs, self.wires = [], [], []
        for kind, msb, lsb, name in DECLARATION.findall(text):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            {"input": self.inputs, "output": self.outputs, "inout": self.outputs, "wire": self.wires}[kind].extend(bits)
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)
        self.cells, self.spans, self.order = {}, {}, []
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in library:
                fail(f"{name} of {path} is of {master}, which no library gives")
            pins = {}
            for pin, value in CONNECTION.findall(body):
                if value.startswith("{"):
                    tokens = [t.strip() for t in value[1:-1].split(",")]
                    pins[pin] = [(f"{pin}[{len(tokens) - 1 - k}]", t) for k, t in enumerate(tokens)]
                elif value:
                    pins[pin] = [(pin, value.strip())]
            self.cells[name] = {"master": master, "pins": pins}
            self.spans[name] = match.span()
            self.order.append(name)
        self.library = library
        self.driver, self.loads = {}, defaultdict(list)
        for name in self.order:
            cell = self.cells[name]
            info = library[cell["master"]]
            for pin, bits in cell["pins"].items():
                if pin not in info["pins"]:
                    fail(f"{name} ({cell['master']}) has no pin {pin}")
                direction = info["pins"][pin]["direction"]
                for bit, net in bits:
                    if direction in ("output", "inout"):
                        if net in self.driver or net in self.input_set:
                            fail(f"net {net} of {path} has two drivers ({name})")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def master(self, name):
        return self.library[self.cells[name]["master"]]

    def is_state(self, name):
        return self.master(name)["state"]

    def pin_net(self, name, bit):
        base = bit.split("[", 1)[0]
        for b, net in self.cells[name]["pins"].get(base, []):
            if b == bit:
                return net
        return None

    def input_bits(self, name):
        info = self.master(name)
        bits = []
        for pin in info["inputs"]:
            bits.extend(self.cells[name]["pins"].get(pin, []))
        return bits

    def endpoints(self):
        points = {}
        for name in self.order:
            if self.is_state(name):
                for bit, net in self.input_bits(name):
                    points[("pin", name, bit)] = net
        for bit in self.outputs:
            points[("out", bit)] = bit
        return points


class Signatures:
    """Structural hashing shared by both netlists: equal numbers, equal cones."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def run(self, design):
        sig, cell_key, order = {}, {}, []

        def leaf(net):
            constant = CONSTANT.match(net)
            if constant:
                return self.intern(("const", int(constant.group(1))))
            if net in design.input_set:
                return self.intern(("in", net))
            if net not in design.driver:
                return self.intern(("undriven", design.path, net))
            name, bit = design.driver[net]
            if design.is_state(name):
                return self.intern(("q", plain(name), bit))
            info = design.master(name)
            if not info["inputs"]:
                function = info["pins"][bit.split("[")[0]]["function"]
                if function in ("0", "1"):
                    return self.intern(("const", int(function)))
            return None

        def gate_key(name):
            if name not in cell_key:
                cell_key[name] = self.intern(("gate", design.cells[name]["master"],
                                              tuple((b, sig[n]) for b, n in design.input_bits(name))))
                order.append(name)
            return cell_key[name]

        def compute(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in sig:
                    stack.pop()
                    continue
                value = leaf(current)
                if value is not None:
                    sig[current] = value
                    stack.pop()
                    continue
                name, bit = design.driver[current]
                waiting = [n for _, n in design.input_bits(name) if n not in sig]
                if waiting:
                    stack.extend(waiting)
                    continue
                sig[current] = self.intern(("out", gate_key(name), bit))
                stack.pop()

        for net in list(design.driver) + design.outputs + list(design.loads):
            compute(net)
        # gates whose outputs nothing reads still count
        for name in design.order:
            if name not in cell_key and not design.is_state(name):
                for _, net in design.input_bits(name):
                    compute(net)
                gate_key(name)
        design.sig, design.cell_key, design.topological = sig, cell_key, order


def family(master):
    return re.sub(r"x\d+(p\d+)?f?$", "", re.sub(r"_ASAP7_75t_[A-Z]+$", "", master))


def logic_signatures(design, table, negated):
    """Cones with buffers, inverter pairs and drive strengths left out."""
    logic = {}

    def of(net):
        if net not in logic:
            logic[net] = table.setdefault(("leaf", design.sig.get(net)), len(table))
        return logic[net]

    for name in design.topological:
        info = design.master(name)
        inputs = design.input_bits(name)
        kind = family(design.cells[name]["master"])
        for pin in info["outputs"]:
            for bit, net in design.cells[name]["pins"].get(pin, []):
                function = (info["pins"][pin]["function"] or "").replace(" ", "").strip("()")
                if len(inputs) == 1 and function == inputs[0][0]:
                    logic[net] = of(inputs[0][1])
                    continue
                if len(inputs) == 1 and function == "!" + inputs[0][0]:
                    inner = of(inputs[0][1])
                    if inner in negated:
                        logic[net] = negated[inner]
                        continue
                    logic[net] = table.setdefault(("not", inner), len(table))
                    negated[logic[net]] = inner
                    continue
                key = ("gate", kind, pin, tuple((b, of(n)) for b, n in inputs))
                logic[net] = table.setdefault(key, len(table))
    for net in list(design.driver) + design.outputs + list(design.loads):
        of(net)
    return logic


def fanout_units(design, endpoint_unit):
    """The units of the compare points that each gate reaches."""
    units = {}
    for name in reversed(design.topological):
        reached = set()
        for pin in design.master(name)["outputs"]:
            for _, net in design.cells[name]["pins"].get(pin, []):
                if net in design.output_set:
                    reached.add("ports")
                for load, bit in design.loads.get(net, []):
                    if design.is_state(load):
                        reached.add(endpoint_unit(load))
                    else:
                        reached |= units.get(load, set())
        units[name] = reached
    return units


def unit_label(units):
    if not units:
        return "unloaded"
    return next(iter(units)) if len(units) == 1 else "shared"


# random simulation of cones, bit-parallel in Python integers
VECTORS = 4096
MASK = (1 << VECTORS) - 1


class Simulator:
    def __init__(self, design, signatures):
        self.design = design
        self.table = {v: k for k, v in signatures.table.items()} if signatures else {}
        self.values = {}
        self.compiled = {}

    def leaf_value(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        return random.Random(repr(key)).getrandbits(VECTORS)

    def evaluate(self, net):
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.table[design.sig[current]]
            if key[0] != "out":
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, bit = design.driver[current]
            inputs = design.input_bits(name)
            waiting = [n for _, n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            master = design.cells[name]["master"]
            code = self.compiled.get((master, bit))
            if code is None:
                info = design.library[master]
                code = compile_function(info["pins"][bit]["function"], info["inputs"])
                self.compiled[(master, bit)] = code
            if isinstance(code, int):
                value = MASK if code else 0
            else:
                scope = {b: self.values[n] for b, n in inputs}
                value = eval(code, {"__builtins__": {}}, scope) & MASK
            self.values[current] = value
            stack.pop()
        return self.values[net]


def cone_cells(design, net, stop=lambda n: False):
    cells, stack, seen = [], [net], set()
    while stack:
        current = stack.pop()
        if current in seen or current not in design.driver or stop(current):
            continue
        seen.add(current)
        name, _ = design.driver[current]
        if design.is_state(name):
            continue
        if name not in cells:
            cells.append(name)
        stack.extend(n for _, n in design.input_bits(name))
    return cells


def point_name(point):
    return f"{plain(point[1])}/{point[2]}" if point[0] == "pin" else f"port {point[1]}"


def load_pair(args):
    library = read_liberty(args.liberty)
    original = Netlist(args.original, library)
    fresh = Netlist(args.fresh, library)
    if original.inputs != fresh.inputs or original.outputs != fresh.outputs:
        fail("the two netlists have different ports")
    signatures = Signatures()
    signatures.run(original)
    signatures.run(fresh)
    return library, original, fresh, signatures


def compare_points(original, fresh):
    old_points, new_points = original.endpoints(), fresh.endpoints()
    same, differ = [], []
    for point in new_points:
        if point in old_points:
            (same if original.sig[old_points[point]] == fresh.sig[new_points[point]] else differ).append(point)
    added = [p for p in new_points if p not in old_points]
    lost = [p for p in old_points if p not in new_points]
    return old_points, new_points, same, differ, added, lost


# compare
def compare(args):
    library, original, fresh, signatures = load_pair(args)
    units = set(args.units.split())
    top_patterns = args.top_cells.split()

    def point_unit(point):
        return "ports" if point[0] == "out" else unit_of(point[1])

    def in_scope(point):
        if point[0] == "out":
            return False
        unit = unit_of(point[1])
        if unit == "top":
            return any(fnmatch.fnmatchcase(plain(point[1]), p) for p in top_patterns)
        return unit in units

    old_points, new_points, same, differ, added, lost = compare_points(original, fresh)

    # state elements, cell for cell
    state_rows = []
    for name in fresh.order:
        if fresh.is_state(name) and name in original.cells and original.is_state(name):
            if original.cells[name]["master"] != fresh.cells[name]["master"]:
                state_rows.append((name, original.cells[name]["master"], fresh.cells[name]["master"]))
    lost_state = [n for n in original.order if original.is_state(n) and n not in fresh.cells]
    added_state = [n for n in fresh.order if fresh.is_state(n) and n not in original.cells]

    # gates, matched by master and cone
    available = Counter(original.cell_key[n] for n in original.order if not original.is_state(n))
    matched = {}
    for name in fresh.order:
        if fresh.is_state(name):
            continue
        key = fresh.cell_key[name]
        matched[name] = available[key] > 0
        if matched[name]:
            available[key] -= 1
    fresh_keys = Counter(fresh.cell_key[n] for n in fresh.order if not fresh.is_state(n))
    removed = {}
    for name in original.order:
        if original.is_state(name):
            continue
        key = original.cell_key[name]
        removed[name] = fresh_keys[key] <= 0
        if not removed[name]:
            fresh_keys[key] -= 1

    fresh_units = fanout_units(fresh, lambda n: unit_of(n))
    original_units = fanout_units(original, lambda n: unit_of(n))
    table = defaultdict(lambda: Counter())
    for name in fresh.order:
        if fresh.is_state(name):
            unit = unit_of(name)
            kind = "identical" if name in original.cells and original.cells[name]["master"] == fresh.cells[name]["master"] \
                else ("new" if name not in original.cells else "different")
        else:
            unit = unit_label(fresh_units[name])
            kind = "identical" if matched[name] else "new"
        table[unit][kind] += 1
    for name in original.order:
        if original.is_state(name):
            if name not in fresh.cells:
                table[unit_of(name)]["removed"] += 1
        elif removed[name]:
            table[unit_label(original_units[name])]["removed"] += 1

    # points that differ: sizing and buffers, another mapping of the same logic, or a change
    table_logic, negated = {}, {}
    logic_old = logic_signatures(original, table_logic, negated)
    logic_new = logic_signatures(fresh, table_logic, negated)
    simulate_old = Simulator(original, signatures)
    simulate_new = Simulator(fresh, signatures)
    verdicts = {}
    for point in differ:
        if logic_old[old_points[point]] == logic_new[new_points[point]]:
            verdicts[point] = "sized"
        elif simulate_old.evaluate(old_points[point]) != simulate_new.evaluate(new_points[point]):
            verdicts[point] = "changed"
        else:
            verdicts[point] = "remapped"
    words = {"sized": "sizes or buffers differ", "changed": "changed function",
             "remapped": "restructured, same on random vectors"}

    old_sigs = set(original.sig.values())
    new_sigs = set(fresh.sig.values())

    def frontier(design, net, other_sigs):
        cells = cone_cells(design, net, stop=lambda n: design.sig[n] in other_sigs)
        result = []
        for name in cells:
            if all(design.sig[n] in other_sigs for _, n in design.input_bits(name)):
                result.append(f"{plain(name)} {design.cells[name]['master']}")
        return result

    lines = []
    failed = []
    lines.append(f"original {args.original}: {len(original.cells)} cells; fresh {args.fresh}: {len(fresh.cells)} cells")
    lines.append(f"changed units: {' '.join(sorted(units))}; top cells: {' '.join(top_patterns) or 'none'}")
    lines.append("")
    lines.append("cells by unit (gates by the compare points they reach, 'shared' if several units)")
    lines.append(f"{'unit':<24}{'identical':>10}{'new':>8}{'resized':>9}{'removed':>9}")
    for unit in sorted(table):
        row = table[unit]
        lines.append(f"{unit:<24}{row['identical']:>10}{row['new']:>8}{row['different']:>9}{row['removed']:>9}")
    lines.append("")
    point_table = defaultdict(Counter)
    for point in same:
        point_table[point_unit(point)]["identical"] += 1
    for point in differ:
        point_table[point_unit(point)][verdicts[point]] += 1
    for point in added:
        point_table[point_unit(point)]["new"] += 1
    for point in lost:
        point_table[point_unit(point)]["lost"] += 1
    lines.append("compare points by unit (sized: only sizes, buffers or inverter pairs differ; remapped: other")
    lines.append("gates, and no difference on random vectors; changed: random vectors tell the cones apart)")
    lines.append(f"{'unit':<24}{'identical':>10}{'sized':>8}{'remapped':>10}{'changed':>9}{'new':>6}{'lost':>6}")
    for unit in sorted(point_table):
        row = point_table[unit]
        lines.append(f"{unit:<24}{row['identical']:>10}{row['sized']:>8}{row['remapped']:>10}{row['changed']:>9}"
                     f"{row['new']:>6}{row['lost']:>6}")
    lines.append("")

    details = []
    shown = Counter()
    lines.append(f"points that differ, the first three of each unit and kind (all of them in {args.report}.points)")
    for point in sorted(differ, key=point_name):
        scope = "inside" if in_scope(point) else "OUTSIDE"
        entry = [f"  {point_name(point)}: {words[verdicts[point]]}, {scope} the changed units"]
        entry += [f"    fresh {cell}" for cell in frontier(fresh, new_points[point], old_sigs)[:6]]
        entry += [f"    original {cell}" for cell in frontier(original, old_points[point], new_sigs)[:6]]
        details += entry
        kind = (point_unit(point), verdicts[point])
        shown[kind] += 1
        if shown[kind] <= 3:
            lines += entry
        if not in_scope(point) and verdicts[point] == "changed":
            failed.append(point_name(point))
    open(args.report + ".points", "w").write("\n".join(details) + "\n")
    # Outside the changed units, fresh synthesis may size, map and drop unread
    # registers anew; only a change of function there fails the compare.
    for point in lost:
        lines.append(f"  lost point {point_name(point)}")
    for name, old, new in state_rows:
        lines.append(f"  {plain(name)}: {old} in the original, {new} in the fresh netlist")
    lines.append(f"new state elements: {len(added_state)}; lost: {len(lost_state)}")
    for name in added_state:
        lines.append(f"  new {plain(name)} {fresh.cells[name]['master']}")
    for name in lost_state:
        lines.append(f"  lost {plain(name)} {original.cells[name]['master']}")

    outside_new = sum(row["new"] + row["removed"] + row["different"] for unit, row in table.items()
                      if unit not in units and unit not in ("shared", "unloaded"))
    lines.append("")
    kinds = Counter(verdicts.values())
    outside = Counter(verdicts[p] for p in differ if not in_scope(p))
    lines.append(f"points: {len(same)} identical, {len(differ)} differ ({kinds['sized']} sized, "
                 f"{kinds['remapped']} remapped, {kinds['changed']} changed), {len(added)} new, {len(lost)} lost")
    lines.append(f"outside the changed units: {outside_new} cells differ; points {outside['sized']} sized, "
                 f"{outside['remapped']} remapped, {outside['changed']} changed")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"eco compare: {verdict}" + (f" ({len(failed)} differences outside the changed units: "
                                               + ", ".join(failed[:8]) + ")" if failed else ""))
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    sys.stdout.write("\n".join(line for line in lines if not line.startswith("  ")) + "\n")
    return 1 if failed else 0


# splice
def splice(args):
    library, original, fresh, signatures = load_pair(args)
    old_points, new_points, same, differ, added, lost = compare_points(original, fresh)

    # Fresh synthesis drops unread registers by its own choice, so the two
    # netlists may differ in them outside the changed units. Those stay as the
    # original has them.
    units = set(args.units.split())

    def in_units(name):
        return not units or unit_of(name) in units

    lost_inside = [p for p in lost if p[0] == "out" or in_units(p[1])]
    if lost_inside:
        fail("points of the original are missing from the fresh netlist: "
             + ", ".join(point_name(p) for p in lost_inside[:8]))
    for point in lost:
        print(f"splice: {point_name(point)} is not in the fresh netlist and stays as the original has it")
    new_state = [n for n in fresh.order if fresh.is_state(n) and n not in original.cells and in_units(n)]
    for name in fresh.order:
        if fresh.is_state(name) and name not in original.cells and not in_units(name):
            print(f"splice: {plain(name)} is only in the fresh netlist, outside the changed units, and is not copied")
    for name in fresh.order:
        if fresh.is_state(name) and name in original.cells and not original.is_state(name):
            fail(f"{name} is a state element in one netlist only")

    # existing nets that a copied cone may end at: ports, constants, state outputs
    existing = {}
    for net, value in original.sig.items():
        key_kind = None
        name_bit = original.driver.get(net)
        if net in original.input_set:
            key_kind = "port"
        elif CONSTANT.match(net):
            key_kind = "const"
        elif name_bit and (original.is_state(name_bit[0]) or not original.master(name_bit[0])["inputs"]):
            key_kind = "cell"
        if key_kind and value not in existing:
            existing[value] = net

    # A point takes the fresh cone where that cone reads a new state element or
    # random vectors tell the two cones apart. Every other point keeps the
    # original cone, because fresh synthesis maps unchanged logic anew; the
    # proof against the patched RTL then stands for the choice.
    new_state_set = set(new_state)
    reads_new = {}
    for net in fresh.sig:
        if net in fresh.driver and fresh.driver[net][0] in new_state_set:
            reads_new[net] = True
    for name in fresh.topological:
        flag = any(reads_new.get(n, False) for _, n in fresh.input_bits(name))
        for pin in fresh.master(name)["outputs"]:
            for _, net in fresh.cells[name]["pins"].get(pin, []):
                reads_new[net] = flag
    simulate_old = Simulator(original, signatures)
    simulate_new = Simulator(fresh, signatures)
    structural = differ
    differ = [p for p in structural if reads_new.get(new_points[p], False)
              or simulate_old.evaluate(old_points[p]) != simulate_new.evaluate(new_points[p])]
    kept = len(structural) - len(differ)

    # points whose change a later step makes by hand keep the original cone
    held = [p for p in differ if any(fnmatch.fnmatchcase(point_name(p), pattern) for pattern in args.keep_points.split())]
    differ = [p for p in differ if p not in held]
    for point in held:
        print(f"splice: {point_name(point)} keeps the original cone")
    ports = [p for p in differ + added if p[0] == "out"]
    if ports:
        fail("output cones changed, which the splice does not take: " + ", ".join(point_name(p) for p in ports))

    # the fresh cells to copy, from every changed point back to existing nets
    targets = [new_points[p] for p in differ]
    for name in new_state:
        targets.extend(n for _, n in fresh.input_bits(name))
    copied, stack, seen, opened = [], list(targets), set(), []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if fresh.sig[net] in existing:
            continue
        if net not in fresh.driver:
            fail(f"net {net} of the fresh netlist has no driver")
        name, bit = fresh.driver[net]
        if name in original.cells and original.is_state(name):
            # an output of an existing register that the original leaves open
            if original.pin_net(name, bit) is not None:
                fail(f"{name}/{bit} drives {net}, which has no partner in the original")
            opened.append((name, bit, net))
            continue
        if name not in copied:
            copied.append(name)
        stack.extend(n for _, n in fresh.input_bits(name))
    for name in new_state:
        if name not in copied:
            copied.append(name)

    # A copied cone may start only at flip-flops, ports and macro pins of the
    # released netlist. A gate that fresh synthesis also uses for a point that
    # keeps its original cone is released logic, which the layout need not
    # hold by name. Two levels of logic on state outputs and ports, such as a
    # decode or a reset term with its scan override, are a read of those
    # registers that synthesis may share (flip-flops give only QN, so
    # inverters and buffers do not count). A deeper shared gate means that the
    # patch reads a combinational net of the released design.
    kept_points = same + held + [p for p in structural if p not in differ]
    released_logic = defaultdict(list)
    for point in kept_points:
        for name in cone_cells(fresh, new_points[point]):
            released_logic[name].append(point)
    levels = {}

    def level(name):
        if name not in levels:
            levels[name] = 0
            inputs = [n for _, n in fresh.input_bits(name)]
            above = 0
            for net in inputs:
                if net in fresh.driver and not fresh.is_state(fresh.driver[net][0]):
                    above = max(above, level(fresh.driver[net][0]))
            levels[name] = above + (0 if len(inputs) == 1 else 1)
        return levels[name]

    sys.setrecursionlimit(100000)
    shared = [name for name in copied if name in released_logic and level(name) > 2]
    if shared:
        fail(f"{len(shared)} gates of the new cones are released combinational logic: "
             + "; ".join(f"{plain(n)} ({fresh.cells[n]['master']}) also reaches "
                         + ", ".join(point_name(p) for p in released_logic[n][:2]) for n in shared[:6]))
    position_of = {name: i for i, name in enumerate(fresh.order)}
    copied.sort(key=position_of.get)

    # fresh names for copied gates and nets
    used_names = {plain(n) for n in original.cells} | set(original.driver) | set(original.wires) | set(original.inputs)
    prefix = args.prefix
    cell_name, net_name = {}, {}
    count = 0
    for name in copied:
        if fresh.is_state(name):
            cell_name[name] = name
            continue
        count += 1
        while f"{prefix}cell_{count}" in used_names:
            count += 1
        cell_name[name] = f"{prefix}cell_{count}"
    net_count = 0

    def mapped(net):
        nonlocal net_count
        value = fresh.sig[net]
        if value in existing:
            return existing[value]
        if net not in net_name:
            net_count += 1
            while f"{prefix}net_{net_count}" in used_names:
                net_count += 1
            net_name[net] = f"{prefix}net_{net_count}"
        return net_name[net]

    new_cells = []
    for name in copied:
        pins = {}
        info = fresh.master(name)
        for pin, bits in fresh.cells[name]["pins"].items():
            if len(bits) != 1:
                fail(f"{name} has a bus pin {pin}, which the splice does not copy")
            bit, net = bits[0]
            if info["pins"][pin]["direction"] == "input" or net in seen:
                pins[pin] = mapped(net)
        new_cells.append({"name": cell_name[name], "master": fresh.cells[name]["master"], "pins": pins,
                          "fresh": name})

    # original pins that move onto copied nets
    reconnected = []
    for point in differ:
        _, name, bit = point
        net = mapped(new_points[point])
        if net != old_points[point]:
            reconnected.append((name, bit, old_points[point], net))
    for name, bit, net in opened:
        reconnected.append((name, bit, None, mapped(net)))

    # sweep the original gates that nothing reads any more
    loads = defaultdict(int, {net: len(l) for net, l in original.loads.items()})
    for name, bit, old, new in reconnected:
        if old is not None:
            loads[old] -= 1
    for cell in new_cells:
        info = library[cell["master"]]
        for pin, net in cell["pins"].items():
            if info["pins"][pin]["direction"] == "input":
                loads[net] += 1
    removed, work = set(), []
    for name, bit, old, new in reconnected:
        if old is not None and loads[old] == 0 and old in original.driver:
            work.append(original.driver[old][0])
    while work:
        name = work.pop()
        if name in removed or original.is_state(name):
            continue
        outputs = [n for p in original.master(name)["outputs"] for _, n in original.cells[name]["pins"].get(p, [])]
        if any(loads[n] > 0 or n in original.output_set for n in outputs):
            continue
        removed.add(name)
        for _, net in original.input_bits(name):
            loads[net] -= 1
            if loads[net] == 0 and net in original.driver:
                work.append(original.driver[net][0])

    # the spliced netlist, edited from the original text
    moved = defaultdict(dict)
    for name, bit, old, new in reconnected:
        moved[name][bit] = new
    text = original.text
    first = min(original.spans[n][0] for n in original.order)
    last = max(original.spans[n][1] for n in original.order)
    instances, live_nets = [], set()
    for name in original.order:
        if name in removed:
            continue
        start, end = original.spans[name]
        cell = original.cells[name]
        if name in moved:
            pins = {pin: [(b, moved[name].pop(b, n)) for b, n in bits] for pin, bits in cell["pins"].items()}
            for bit, net in moved[name].items():
                pins[bit] = [(bit, net)]
            instances.append(render(cell["master"], name, pins))
        else:
            pins = cell["pins"]
            instances.append(text[start:end])
        for bits in pins.values():
            live_nets.update(n for _, n in bits)
    for cell in new_cells:
        instances.append(render(cell["master"], cell["name"], {p: [(p, n)] for p, n in cell["pins"].items()}))
        live_nets.update(cell["pins"].values())
    new_nets = sorted(set(net_name.values()), key=lambda n: int(n.rsplit("_", 1)[1]))
    head = re.sub(r"^  wire (\\\S+ |[A-Za-z_][\w$]*);\n",
                  lambda m: m.group(0) if m.group(1).strip() in live_nets else "", text[:first], flags=re.M)
    head = re.sub(r"^/\*.*?\*/\n", "", head, count=1, flags=re.S)
    header = f"/* spliced by scripts/eco_cones.py: {args.original} with the changed cones of {args.fresh} */\n"
    with open(args.out, "w") as out:
        out.write(header + head + "".join(f"  wire {n};\n" for n in new_nets))
        out.write("\n".join(instances) + text[last:])

    # the delta for the layout
    existing_nets = {}
    new_net_set = set(new_nets)

    def note(net):
        if net in new_net_set:
            return
        if CONSTANT.match(net):
            existing_nets[net] = {"driver": f"const{CONSTANT.match(net).group(1)}"}
        elif net in original.input_set:
            existing_nets[net] = {"driver": f"port:{net}"}
        else:
            name, bit = original.driver[net]
            info = original.master(name)
            if not info["inputs"]:
                existing_nets[net] = {"driver": "const" + info["pins"][bit]["function"]}
            else:
                existing_nets[net] = {"driver": f"{plain(name)}/{bit}"}
    for cell in new_cells:
        for net in cell["pins"].values():
            note(net)
    for _, _, _, net in reconnected:
        note(net)

    def clock_root(design, net):
        for _ in range(64):
            if net in design.input_set:
                return net
            if net not in design.driver:
                return net
            name, _ = design.driver[net]
            info = design.master(name)
            clocks = [p for p in info["inputs"] if info["pins"][p]["clock"]]
            if clocks:
                net = design.pin_net(name, clocks[0])
            elif len(info["inputs"]) == 1:
                net = design.pin_net(name, info["inputs"][0])
            else:
                return net
        return net

    clock_pins = []
    for cell in new_cells:
        info = library[cell["master"]]
        if not info["state"]:
            continue
        for pin in info["inputs"]:
            if info["pins"][pin]["clock"]:
                clock_pins.append({"cell": plain(cell["name"]), "pin": pin,
                                   "clock": clock_root(fresh, fresh.pin_net(cell["fresh"], pin))})
    delta = {
        "new_cells": [{"name": plain(c["name"]), "master": c["master"], "connections": dict(sorted(c["pins"].items()))}
                      for c in new_cells],
        "new_nets": new_nets,
        "removed_cells": [plain(n) for n in original.order if n in removed],
        "reconnected": [{"cell": plain(name), "pin": bit, "net": new} for name, bit, old, new in reconnected],
        "existing_nets": dict(sorted(existing_nets.items())),
        "clock_pins": clock_pins,
    }
    for owner, net in [(c["name"], n) for c in delta["new_cells"] for n in c["connections"].values()] \
            + [(r["cell"], r["net"]) for r in delta["reconnected"]]:
        if net not in new_net_set and net not in existing_nets:
            fail(f"net {net} of {owner} is neither new nor existing")
    json.dump(delta, open(args.delta, "w"), indent=1)

    # summary
    flops = [c for c in new_cells if library[c["master"]]["state"]]
    area = sum(library[c["master"]]["area"] for c in new_cells)
    removed_area = sum(original.master(n)["area"] for n in removed)
    by_unit = Counter("ports" if p[0] == "out" else unit_of(p[1]) for p in differ)
    lines = [
        f"changed points: {len(differ)} ({', '.join(f'{u} {n}' for u, n in sorted(by_unit.items()))}); "
        f"new state elements: {len(new_state)}; points that differ only in mapping, kept from the original: {kept}",
        f"new cells: {len(new_cells)}, area {area:.5f} um2, {len(flops)} flip-flops",
        f"removed cells: {len(removed)}, area {removed_area:.5f} um2",
        f"reconnected pins: {len(reconnected)}; new nets: {len(new_nets)}; existing nets: {len(existing_nets)}; "
        f"clock pins: {len(clock_pins)}",
        f"spliced netlist: {len(original.cells) - len(removed) + len(new_cells)} cells",
    ]
    masters = Counter(c["master"] for c in new_cells)
    lines.append("new cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    for name, bit, old, new in reconnected:
        lines.append(f"  {plain(name)}/{bit}: {old} -> {new}")
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    sys.stdout.write(report)
    return 0


# The reference names the flip-flop cells of fresh synthesis, whose drive
# strengths differ from the original netlist's for some registers. The cell is
# taken from the candidate where both are drives of one flip-flop.
def match_registers(args):
    library = read_liberty(args.liberty)
    candidate = Netlist(args.candidate, library)

    def shape(master):
        info = library[master]
        return (family(master), info["state"],
                tuple(sorted((p, v["direction"], v["function"], v["clock"]) for p, v in info["pins"].items())))

    changed = 0
    line_pattern = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s)", re.M)

    def swap(match):
        nonlocal changed
        master, name = match.group(2), match.group(4)
        cell = candidate.cells.get(name)
        if cell is None or master not in library or not library[master]["state"] or cell["master"] == master:
            return match.group(0)
        if shape(master) != shape(cell["master"]):
            fail(f"{name} is {master} in the reference and {cell['master']} in the candidate")
        changed += 1
        return match.group(1) + cell["master"] + match.group(3) + name + match.group(5)

    text = open(args.golden).read()
    text = line_pattern.sub(swap, text)

    # Synthesis removes a register that nothing reads, and two runs need not
    # remove the same ones. A register that the released synthesis removed is
    # taken out of the reference, and one that only the patched synthesis
    # removed is taken out of the candidate. Its output becomes a free input
    # of both designs, so that the proof holds for any value that it could
    # have held, and fails if an output or another register depends on it.
    dropped = []
    if args.record:
        released, patched = read_record(args.record), read_record(args.fresh_record)
        candidate_text = open(args.candidate).read()
        golden_cells = {name: master for master, name in INSTANCE_HEAD.findall(text)}
        for name, master in golden_cells.items():
            register = register_of(name)
            if master in library and library[master]["state"] and released.get(register) == "removed":
                text = free_instance(text, name, library, f"eco_unread_{len(dropped)}")
                dropped.append(("reference", register, "removed by the released synthesis, nothing reads it"))
        for name in candidate.order:
            register = register_of(name)
            if candidate.is_state(name) and name not in golden_cells and patched.get(register) == "removed":
                candidate_text = free_instance(candidate_text, name, library, f"eco_unread_{len(dropped)}")
                dropped.append(("candidate", register, "removed by the patched synthesis, nothing reads it"))
        ports = [f"eco_unread_{k}" for k in range(len(dropped))]
        text, candidate_text = add_inputs(text, ports), add_inputs(candidate_text, ports)
        open(args.candidate_out, "w").write(candidate_text)
    open(args.out, "w").write(text)
    print(f"match registers: {changed} flip-flops of the reference take the candidate's drive strength")
    for side, register, reason in dropped:
        print(f"match registers: {register} taken out of the {side}, {reason}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("side\tregister\treason\n")
            report.writelines(f"{side}\t{register}\t{reason}\n" for side, register, reason in dropped)
    return 0


INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def register_of(name):
    return plain(name).split("$", 1)[0]


def read_record(path):
    if not path:
        fail("match-registers needs both register records")
    fates = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] not in ("kept", "removed"):
            fail(f"{path}: unread line {line.strip()!r}")
        fates[fields[0]] = fields[1]
    if not fates:
        fail(f"{path} lists no register")
    return fates


def free_instance(text, name, library, port):
    escaped = re.escape(name + " " if name.startswith("\\") else name)
    pattern = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+" + escaped + r"\s*\((.*?)\);\n", re.M | re.S)
    match = pattern.search(text)
    if not match:
        fail(f"{name} was not found to take out")
    info = library[match.group(2)]
    outputs = [(pin, net) for pin, net in CONNECTION.findall(match.group(3))
               if info["pins"].get(pin, {}).get("direction") == "output" and net]
    if len(outputs) != 1:
        fail(f"{name} has {len(outputs)} connected outputs, and only one can be freed")
    net = outputs[0][1]
    cell = f"{match.group(1)}BUFx2_ASAP7_75t_R {name + ' ' if name.startswith(chr(92)) else name} (.A({port}), .Y({net}));\n"
    return text[:match.start()] + cell + text[match.end():]


def add_inputs(text, ports):
    if not ports:
        return text
    header = re.compile(r"^(module\s+\w+\s*\()(.*?)(\);)", re.M | re.S)
    match = header.search(text)
    if not match:
        fail("no module header to add the free inputs to")
    inputs = "".join(f"  input {port};\n" for port in ports)
    return text[:match.start()] + match.group(1) + match.group(2) + ", " + ", ".join(ports) + match.group(3) \
        + "\n" + inputs + text[match.end() + 1:]


def render(master, name, pins):
    escaped = name if not name.startswith("\\") else name + " "
    connections = []
    for pin, bits in pins.items():
        nets = [n + " " if n.startswith("\\") else n for _, n in bits]
        if len(bits) == 1 and bits[0][0] == pin:
            connections.append(f"    .{pin}({nets[0]})")
        else:
            connections.append(f"    .{pin}({{ {', '.join(nets)} }})")
    return f"  {master} {escaped} (\n" + ",\n".join(connections) + "\n  );"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["compare", "splice", "match-registers"])
    parser.add_argument("original", help="original netlist, or the reference for match-registers")
    parser.add_argument("fresh", help="fresh netlist, or the candidate for match-registers")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--units", default="")
    parser.add_argument("--top-cells", default="")
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--delta")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--keep-points", default="")
    parser.add_argument("--record", default="", help="register record of the released synthesis")
    parser.add_argument("--fresh-record", default="", help="register record of the patched synthesis")
    parser.add_argument("--candidate-out", default="", help="the candidate without the registers taken out")
    args = parser.parse_args()
    if args.command == "match-registers":
        args.golden, args.candidate = args.original, args.fresh
        if not args.out:
            fail("match-registers needs --out")
        if args.record and not args.candidate_out:
            fail("match-registers with --record needs --candidate-out")
        return match_registers(args)
    if not args.report:
        fail(f"{args.command} needs --report")
    if args.command == "compare":
        return compare(args)
    if not args.out or not args.delta:
        fail("splice needs --out and --delta")
    return splice(args)


if __name__ == "__main__":
    sys.exit(main())
