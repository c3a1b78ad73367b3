#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import BUFFER, INVERTER, parse  # noqa: E402

USAGE = """usage: tie_reset.py NETLIST OUT REGISTER PIN=0|1 ..
  ties the named input pins of the gate that drives the register's D pin"""

SYNCHRONIZER = re.compile(r"u_rst_\w+\.stage")


def reset_source(instances, drivers, net, depth=3):
    # the reset synchronizer behind a net, through buffers and up to depth gates
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, gates = pending.pop()
        if current in seen or current not in drivers:
            continue
        seen.add(current)
        name, pin = drivers[current]
        if name == "assign":
            pending.append((pin, gates))
            continue
        cell, pins = instances[name]
        if SYNCHRONIZER.search(name):
            return name
        if cell.startswith(("SDF", "DFF")):
            continue
        passing = BUFFER.match(cell) or INVERTER.match(cell)
        if not passing and gates == depth:
            continue
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                pending.append((input_net, gates if passing else gates + 1))
    return None


def main():
    if len(sys.argv) < 5:
        sys.exit(USAGE)
    netlist, out, register = sys.argv[1:4]
    ties = dict(argument.split("=", 1) for argument in sys.argv[4:])
    instances, loads, drivers = parse(netlist)

    found = [name for name, (cell, _) in instances.items()
             if cell.startswith(("SDF", "DFF")) and register in name]
    if len(found) != 1:
        sys.exit(f"{len(found)} registers match {register}: {', '.join(found[:4])}")
    flop = found[0]
    gate, _ = drivers[instances[flop][1]["D"]]
    cell, pins = instances[gate]
    print(f"{flop}: D driven by {cell} {gate}")

    text = Path(netlist).read_text()
    match = re.search(r"\s" + re.escape(gate) + r"\s*\(", text)
    start = text.rfind(";", 0, match.start()) + 1
    end = text.index(";", match.end())
    body = text[start:end]
    for pin, value in ties.items():
        if pin not in pins or value not in ("0", "1"):
            sys.exit(f"{gate} has no input {pin}, or {value} is not 0 or 1")
        source = reset_source(instances, drivers, pins[pin])
        if source is None:
            sys.exit(f"{gate}.{pin} ({pins[pin]}) does not come from a reset synchronizer")
        body = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}(1'b{value})", body)
        print(f"{gate}.{pin}: {pins[pin]} (from {source}) tied to {value}")
    Path(out).write_text(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
