#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from dataclasses import dataclass, field

# A pin shape may differ from the layout by one database unit. An arc may be
# optimistic against flat timing by 2 ps, which covers rounding and the table
# interpolation. It may be pessimistic by up to 8 ps, the hold uncertainty that
# the processor budgets in any case: the model's timer and the sign-off timer
# differ by a few ps on some cells. A model of another corner misses by tens of
# ps.
GRID_UM = 0.001
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 8.0

EDGES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


# LEF

@dataclass
class Pin:
    direction: str = ""
    use: str = ""
    shapes: list = field(default_factory=list)


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            head = words[0]
            if section is None and (head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE")
                                    or words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"])):
                continue
            if head == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                section = "macro"
                continue
            if section == "macro":
                if head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    continue
                if head == "SIZE" and len(words) == 5 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    continue
                if head == "PIN" and len(words) == 2:
                    pin = pins.setdefault(words[1], Pin())
                    pin_name = words[1]
                    section = "pin"
                    continue
                if words == ["OBS"]:
                    section = "obs"
                    layer = None
                    continue
                if words == ["END", macro]:
                    section = None
                    continue
            elif section == "pin":
                if head == "DIRECTION" and len(words) == 3:
                    pin.direction = words[1]
                    continue
                if head == "USE" and len(words) == 3:
                    pin.use = words[1]
                    continue
                if head == "SHAPE":
                    continue
                if words == ["PORT"]:
                    layer = None
                    continue
                if words == ["END"]:
                    continue
                if head == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if head == "RECT" and len(words) == 6 and layer:
                    pin.shapes.append((layer, *rect(words[1:5], where)))
                    continue
                if words == ["END", pin_name]:
                    section = "macro"
                    continue
            elif section == "obs":
                if head == "LAYER" and len(words) == 3:
                    layer = words[1]
                    continue
                if head == "RECT" and len(words) == 6 and layer:
                    obstructions.append((layer, *rect(words[1:5], where)))
                    continue
                if words == ["END"]:
                    section = "macro"
                    continue
            raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def rect(words, where):
    try:
        x1, y1, x2, y2 = (float(word) for word in words)
    except ValueError:
        raise Unreadable(f"{where}: cannot read the rectangle {' '.join(words)}")
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

DEF_PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$")
DEF_PIN_LAYER = re.compile(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
DEF_PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)( ;)?$")
DEF_NET_HEAD = re.compile(r"^- (\S+) \( PIN \1 \) \( \* \1 \) \+ USE (POWER|GROUND)$")
DEF_WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                      r"(?:\( (-?\d+) (-?\d+) \)|(\S+))( ;)?$")


def read_def(path):
    units = None
    die = None
    pins = {}
    straps = []
    section = None
    current = None
    ports = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{where}: the die area is not a rectangle")
                    die = numbers
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if section == "pins":
                if text == "END PINS":
                    section = None
                    continue
                if match := DEF_PIN_HEAD.match(text):
                    name, _, special, direction, use = match.groups()
                    current = pins[name] = Pin(direction=direction, use=use)
                    current.special = bool(special)
                    continue
                if text == "+ PORT":
                    ports = []
                    continue
                if match := DEF_PIN_LAYER.match(text):
                    layer, *corners = match.groups()
                    ports.append((layer, [int(value) for value in corners]))
                    continue
                if match := DEF_PIN_PLACE.match(text):
                    _, x, y, orientation, _ = match.groups()
                    if orientation not in ORIENTATIONS:
                        raise Unreadable(f"{where}: orientation {orientation}")
                    turn = ORIENTATIONS[orientation]
                    for layer, (x1, y1, x2, y2) in ports:
                        a = turn(x1, y1)
                        b = turn(x2, y2)
                        current.shapes.append((layer,
                                               (min(a[0], b[0]) + int(x)) / units, (min(a[1], b[1]) + int(y)) / units,
                                               (max(a[0], b[0]) + int(x)) / units, (max(a[1], b[1]) + int(y)) / units))
                    continue
            elif section == "special":
                if text == "END SPECIALNETS":
                    section = None
                    continue
                if match := DEF_NET_HEAD.match(text):
                    current = match.group(1)
                    continue
                if match := DEF_WIRE.match(text):
                    layer, width, shape, x1, y1, x2, y2, via, _ = match.groups()
                    if x2 is not None and shape == "STRIPE" and layer in ("M8", "M9"):
                        straps.append((current, layer, int(width) / units,
                                       int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
                    continue
            raise Unreadable(f"{where}: cannot read '{text[:100]}'")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise Unreadable(f"{path}: no PINS section")
    return [value / units for value in die], pins, straps


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touched = [edge for edge, on in zip(EDGES, (near(x1, 0), near(x2, width), near(y1, 0), near(y2, height))) if on]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def near(a, b):
    return abs(a - b) <= GRID_UM / 2 + 1e-9


def covered(point, layer, rectangles):
    x, y = point
    return any(shape[0] == layer and shape[1] - 1e-9 <= x <= shape[3] + 1e-9 and shape[2] - 1e-9 <= y <= shape[4] + 1e-9
               for shape in rectangles)


def compare_pins(lef_path, def_path, errors):
    macro, (width, height), lef_pins, obstructions = read_lef(lef_path)
    die, def_pins, straps = read_def(def_path)
    print(f"abstract {macro}: {width} x {height} um, {len(lef_pins)} pins; layout {len(def_pins)} pins, "
          f"{len(straps)} M8/M9 straps")
    if not (near(die[0], 0) and near(die[1], 0) and near(die[2], width) and near(die[3], height)):
        errors.append(f"abstract size {width} x {height} differs from the die {die}")

    by_edge = {}
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            errors.append(f"pin {name}: in the layout, not in the abstract")
            continue
        if name not in def_pins:
            errors.append(f"pin {name}: in the abstract, not in the layout")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin.direction != def_pin.direction or lef_pin.use != def_pin.use:
            errors.append(f"pin {name}: {lef_pin.direction} {lef_pin.use} in the abstract, "
                          f"{def_pin.direction} {def_pin.use} in the layout")
        if def_pin.use in ("POWER", "GROUND"):
            continue
        if len(def_pin.shapes) != 1 or len(lef_pin.shapes) != 1:
            errors.append(f"pin {name}: {len(lef_pin.shapes)} shapes in the abstract, {len(def_pin.shapes)} in the layout")
            continue
        lef_shape, def_shape = lef_pin.shapes[0], def_pin.shapes[0]
        lef_edge, def_edge = edge_of(lef_shape, width, height), edge_of(def_shape, width, height)
        if lef_edge != def_edge:
            errors.append(f"pin {name}: on the {lef_edge} edge in the abstract, {def_edge} in the layout")
        if lef_shape[0] != def_shape[0] or any(not near(a, b) for a, b in zip(lef_shape[1:], def_shape[1:])):
            errors.append(f"pin {name}: {lef_shape} in the abstract, {def_shape} in the layout")
        by_edge.setdefault((def_edge, def_shape[0]), []).append(name)

    for (edge, layer), names in sorted(by_edge.items()):
        print(f"  {edge:>5} {layer}: {len(names)} pins")

    # supply pins and straps
    for net in ("VDD", "VSS"):
        if net not in def_pins or net not in lef_pins:
            errors.append(f"supply {net}: missing from the {'abstract' if net not in lef_pins else 'layout'}")
            continue
        lef_shapes = sorted(lef_pins[net].shapes)
        def_shapes = sorted(def_pins[net].shapes)
        layers = sorted({shape[0] for shape in lef_shapes})
        print(f"  {net}: {len(lef_shapes)} pin shapes on {', '.join(layers)} in the abstract, "
              f"{len(def_shapes)} in the layout")
        if len(lef_shapes) != len(def_shapes) or any(
                a[0] != b[0] or any(not near(p, q) for p, q in zip(a[1:], b[1:])) for a, b in zip(lef_shapes, def_shapes)):
            errors.append(f"supply {net}: the abstract's pin shapes differ from the layout's")
    counted = {}
    for net, layer, strap_width, x1, y1, x2, y2 in straps:
        counted[layer] = counted.get(layer, 0) + 1
        half = strap_width / 2
        blocks = obstructions + (lef_pins[net].shapes if net in lef_pins else [])
        if y1 == y2:
            points = [(x1 + (x2 - x1) * step / 20, y1 + offset) for step in range(21) for offset in (-half, half)]
        else:
            points = [(x1 + offset, y1 + (y2 - y1) * step / 20) for step in range(21) for offset in (-half, half)]
        if not all(covered(point, layer, blocks) for point in points):
            errors.append(f"{net} strap on {layer} from ({x1}, {y1}) to ({x2}, {y2}) is neither a pin nor an obstruction")
    for layer in ("M8", "M9"):
        if not counted.get(layer):
            errors.append(f"the layout has no {layer} straps")
    print(f"  straps covered in the abstract: " + ", ".join(f"{layer} {count}" for layer, count in sorted(counted.items())))
    return lef_pins


# Liberty

@dataclass
class Group:
    kind: str
    args: list
    line: int
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(path):
    text = open(path).read()
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def read_liberty(path):
    words = tokens(path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(words) or words[index][0] != value:
            where = words[index][1] if index < len(words) else "end"
            got = words[index][0] if index < len(words) else "end of file"
            raise Unreadable(f"{path}:{where}: expected '{value}', found '{got}'")
        index += 1

    def value():
        nonlocal index
        if index >= len(words) or words[index][0] in "(){}:;,":
            raise Unreadable(f"{path}:{words[min(index, len(words) - 1)][1]}: expected a value")
        index += 1
        return words[index - 1][0].strip('"')

    def body(group):
        nonlocal index
        while True:
            if index >= len(words):
                raise Unreadable(f"{path}: group {group.kind} from line {group.line} is not closed")
            if words[index][0] == "}":
                index += 1
                return
            name, line = words[index][0], words[index][1]
            index += 1
            if index < len(words) and words[index][0] == ":":
                index += 1
                group.attributes[name] = value()
                expect(";")
            elif index < len(words) and words[index][0] == "(":
                index += 1
                args = []
                while words[index][0] != ")":
                    args.append(value())
                    if words[index][0] == ",":
                        index += 1
                expect(")")
                if words[index][0] == "{":
                    index += 1
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}:{line}: cannot read the statement '{name}'")

    root = Group("file", [], 0)
    body_end = len(words)
    words.append(("}", words[-1][1] if words else 0))
    body(root)
    if index != body_end + 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Unreadable(f"{path}: expected exactly one library group")
    return root.groups[0]


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item != ""]


class Table:
    def __init__(self, group, templates, where):
        self.axes = []
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise Unreadable(f"{where}: table template {group.args[0]} is not defined")
        variables = [template.attributes.get(f"variable_{n}") for n in (1, 2, 3)] if template else []
        for n, variable in enumerate(variables, 1):
            if variable is None:
                break
            source = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
            if not source:
                raise Unreadable(f"{where}: no index_{n} for {variable}")
            self.axes.append((variable, numbers(source[0][0])))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"{where}: table without values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(axis) for _, axis in self.axes]
        if (len(shape) == 0 and self.values != [self.values[0]]) or (len(shape) == 1 and [len(self.values[0])] != shape) or \
                (len(shape) == 2 and [len(self.values), len(self.values[0])] != shape) or len(shape) > 2:
            raise Unreadable(f"{where}: table of shape {shape} has values of another size")

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        coordinates = [point[variable] for variable, _ in self.axes]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values[0], coordinates[0])
        first, second = self.axes[0][1], self.axes[1][1]
        column = [interpolate(second, row, coordinates[1]) for row in self.values]
        return interpolate(first, column, coordinates[0])


def interpolate(axis, values, x):
    # linear, and extrapolated past either end as the timer does
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def model_arcs(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: units are not ps and fF")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    capacitance = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else [child for child in group.groups if child.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            arcs = []
            for timing in (child for child in pin.groups if child.kind == "timing"):
                tables = {child.kind: Table(child, templates, f"{path}:{child.line}") for child in timing.groups}
                arcs.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                             "sdf_cond" in timing.attributes, tables))
            pins[pin.args[0]] = (pin.attributes.get("direction"), arcs)
            try:
                capacitance[pin.args[0]] = float(pin.attributes.get("capacitance", "0"))
            except ValueError:
                raise Unreadable(f"{path}:{pin.line}: capacitance of {pin.args[0]} is not a number")
    return library, pins, capacitance


# flat timing

def read_table(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not rows or rows[0] != header:
        raise Unreadable(f"{path}: header is not {','.join(header)}")
    result = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
        entry = dict(zip(header, row))
        for key in header[3:] if header[0] == "port" else header[1:]:
            try:
                entry[key] = float(entry[key])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {key} is '{entry[key]}'")
        result.append(entry)
    if not result:
        raise Unreadable(f"{path}: no rows")
    return result


PORT_HEADER = ["port", "direction", "clock", "period_ps", "setup_slack_ps", "hold_slack_ps", "slew_ps", "load_ff"]
CLOCK_HEADER = ["clock", "slew_ps", "sinks", "min_ps", "mean_ps", "max_ps", "register_min_ps", "register_max_ps"]

UNCONSTRAINED = 1e29


def compare_corner(corner, liberty_path, ports_path, clocks_path, lef_pins, errors, summary, required=None):
    library, pins, pin_capacitance = model_arcs(liberty_path)
    ports = read_table(ports_path, PORT_HEADER)
    clocks = {row["clock"]: row for row in read_table(clocks_path, CLOCK_HEADER)}
    note = library.attributes.get("comment", "")
    if "estimate" not in note.lower():
        errors.append(f"{corner}: the Liberty header does not mark the model as an estimate")
    print(f"\n{corner}: {liberty_path}, {len(pins)} pins; flat timing {ports_path}, {len(ports)} ports")
    signal_pins = {name for name, pin in lef_pins.items() if pin.use not in ("POWER", "GROUND")}
    if signal_pins and set(pins) != signal_pins:
        missing = sorted(signal_pins - set(pins))[:5]
        extra = sorted(set(pins) - signal_pins)[:5]
        errors.append(f"{corner}: Liberty pins differ from the abstract's (missing {missing}, extra {extra})")

    worst = {}
    compared = set()
    done = {}
    clock_of = {row["port"]: row["clock"] for row in ports}
    for row in ports:
        name, clock = row["port"], row["clock"]
        compared.add(name)
        if name not in pins:
            errors.append(f"{corner} {name}: no pin in the Liberty")
            continue
        if clock not in clocks:
            errors.append(f"{corner} {name}: clock {clock} has no row in {clocks_path}")
            continue
        direction, arcs = pins[name]
        clock_slew = clocks[clock]["slew_ps"]
        period = row["period_ps"]
        has_setup = abs(row["setup_slack_ps"]) < UNCONSTRAINED
        has_hold = abs(row["hold_slack_ps"]) < UNCONSTRAINED
        if row["direction"] == "input":
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": row["slew_ps"]}
            checks = [("setup", "setup_rising", False, max, period - row["setup_slack_ps"], has_setup, 1),
                      ("hold", "hold_rising", False, max, -row["hold_slack_ps"], has_hold, 1)]
            kinds = ("rise_constraint", "fall_constraint")
        else:
            # The timer adds the pin's own capacitance, the wire inside the block, to the load.
            load = row["load_ff"] + pin_capacitance[name]
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            checks = [("late", "rising_edge", False, max, period - row["setup_slack_ps"], has_setup, 1),
                      ("early", "rising_edge", True, min, row["hold_slack_ps"], has_hold, -1)]
            kinds = ("cell_rise", "cell_fall")
        for label, timing_type, early, pick, flat, constrained, pessimism in checks:
            chosen = [tables for related, kind, cond, tables in arcs
                      if related == clock and kind == timing_type and cond == early]
            if not constrained and not chosen:
                continue
            if not constrained:
                errors.append(f"{corner} {name} {label}: arc in the Liberty, no path in flat timing")
                continue
            if len(chosen) != 1 or not all(kind in chosen[0] for kind in kinds):
                errors.append(f"{corner} {name} {label}: {len(chosen)} {timing_type} arcs on {clock} in the Liberty")
                continue
            model = pick(chosen[0][kind].at(point) for kind in kinds)
            difference = model - flat
            if abs(difference) > abs(worst.get(label, (0, ""))[0]):
                worst[label] = (difference, name)
            summary.append((corner, name, label, model, flat, difference))
            done.setdefault(name, set()).add(label)
            if not -OPTIMISTIC_PS <= difference * pessimism <= PESSIMISTIC_PS:
                way = "optimistic" if difference * pessimism < 0 else "pessimistic"
                errors.append(f"{corner} {name} {label}: Liberty {model:.2f} ps, flat {flat:.2f} ps "
                              f"({way} by {abs(difference):.2f})")

    # required ports: every arc in both views, on the port's own clock
    if required:
        chosen = sorted(name for name in pins if re.search(required, name))
        if not chosen:
            errors.append(f"{corner}: no pin of the Liberty matches {required}")
        for name in chosen:
            direction, arcs = pins[name]
            for label in ("setup", "hold") if direction == "input" else ("late", "early"):
                if label not in done.get(name, set()):
                    errors.append(f"{corner} {name} {label}: not compared, and every arc of this port must be")
            for other in sorted({related for related, kind, _, _ in arcs if related != clock_of.get(name)}):
                errors.append(f"{corner} {name}: arcs on {other} in the Liberty, flat timing on {clock_of.get(name)}")
        print(f"  required: {len(chosen)} pins matching {required}, "
              f"{sum(len(done.get(name, ())) for name in chosen)} arcs compared")

    skipped = sorted(set(pins) - compared)
    for name in skipped:
        direction, arcs = pins[name]
        kinds = sorted({kind for _, kind, _, _ in arcs})
        print(f"  not compared: {name} ({direction}; {', '.join(kinds) or 'no arcs'}), "
              f"a clock, an asynchronous reset or a constant in flat timing")
    counted = {}
    for corner_name, _, label, _, _, _ in summary:
        if corner_name == corner:
            counted[label] = counted.get(label, 0) + 1
    for label in ("setup", "hold", "late", "early"):
        difference, name = worst.get(label, (0.0, "-"))
        print(f"  {label:>5}: {counted.get(label, 0):>3} arcs, largest difference {difference:+.2f} ps ({name})")

    # clock insertion
    for clock, row in clocks.items():
        if clock not in pins:
            errors.append(f"{corner}: clock {clock} is no pin of the Liberty")
            continue
        _, arcs = pins[clock]
        found = {kind: tables["cell_rise"].at({"input_net_transition": row["slew_ps"]})
                 for _, kind, _, tables in arcs
                 if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables}
        for kind, flat in (("min_clock_tree_path", row["min_ps"]), ("max_clock_tree_path", row["max_ps"])):
            model = found.get(kind)
            if model is None:
                errors.append(f"{corner} {clock}: no {kind} rise in the Liberty")
                continue
            difference = model - flat
            print(f"  {clock} {kind.split('_')[0]} insertion: Liberty {model:.2f} ps, flat {flat:.2f} ps "
                  f"({difference:+.2f})")
            if abs(difference) > OPTIMISTIC_PS:
                errors.append(f"{corner} {clock} {kind}: Liberty {model:.2f} ps, flat {flat:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract and timing views with the layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", nargs=4, action="append", default=[],
                        metavar=("NAME", "LIBERTY", "PORTS_CSV", "CLOCKS_CSV"))
    parser.add_argument("--table", help="CSV of every compared arc")
    parser.add_argument("--require", metavar="REGEX",
                        help="ports whose every arc must be in both the Liberty and flat timing")
    options = parser.parse_args()
    errors = []
    summary = []
    try:
        lef_pins = compare_pins(options.lef, options.def_file, errors)
        if not options.corner:
            raise Unreadable("no corner given")
        for corner, liberty, ports, clocks in options.corner:
            compare_corner(corner, liberty, ports, clocks, lef_pins, errors, summary, options.require)
    except (Unreadable, OSError) as error:
        print(f"error: {error}")
        print("VIEWS CHECK FAIL")
        sys.exit(1)
    if options.table:
        with open(options.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "port", "arc", "liberty_ps", "flat_ps", "difference_ps"])
            for row in summary:
                writer.writerow([*row[:3], *(f"{value:.3f}" for value in row[3:])])
    print()
    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: {len(errors) - 40} more")
    print(f"tolerance: pins {GRID_UM} um; arcs {OPTIMISTIC_PS} ps optimistic, {PESSIMISTIC_PS} ps pessimistic; "
          f"clock insertion {OPTIMISTIC_PS} ps")
    print("VIEWS CHECK FAIL" if errors else "VIEWS CHECK PASS")
    sys.exit(1 if errors else 0)


main()
