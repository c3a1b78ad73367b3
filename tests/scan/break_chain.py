#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import parse, trace  # noqa: E402

USAGE = """usage: break_chain.py NETLIST OUT FAULT CHAIN POSITION
  swap   the scan inputs of flip-flops POSITION and POSITION+1 change places
  edge   flip-flop POSITION becomes the falling-edge scan cell of the same drive
  clock  flip-flop POSITION takes the clock of a flip-flop on another chain's clock"""


def statement(text, name):
    # span of one instance statement, found by its name
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {name} not found")
    start = text.rfind(";", 0, match.start()) + 1
    end = text.index(";", match.end())
    return start, end


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no single pin {pin}")
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in ("swap", "edge", "clock"):
        sys.exit(USAGE)
    netlist, out, fault = sys.argv[1:4]
    chain, position = int(sys.argv[4]), int(sys.argv[5])
    instances, loads, drivers = parse(netlist)
    chains, errors = trace(instances, loads, drivers)
    if errors or chains[chain] is None:
        sys.exit("the netlist's chains do not trace cleanly: " + "; ".join(errors))
    flops = chains[chain][0]
    if not 0 <= position < len(flops) - 1:
        sys.exit(f"chain {chain} has {len(flops)} flip-flops")
    text = Path(netlist).read_text()

    first = flops[position]
    if fault == "swap":
        second = flops[position + 1]
        first_si = instances[first][1]["SI"]
        second_si = instances[second][1]["SI"]
        text = reconnect(text, first, "SI", second_si)
        text = reconnect(text, second, "SI", first_si)
        print(f"chain {chain}: SI of {first} ({first_si}) and {second} ({second_si}) swapped")
    elif fault == "edge":
        cell = instances[first][0]
        falling = cell.replace("SDFH", "SDFL", 1)
        start, end = statement(text, first)
        text = text[:start] + text[start:end].replace(cell, falling, 1) + text[end:]
        print(f"chain {chain}: {first} changed from {cell} to {falling}")
    else:
        own_clock = instances[first][1]["CLK"]
        other = next(index for index, traced in enumerate(chains)
                     if traced and traced[2] != chains[chain][2])
        donor = chains[other][0][0]
        clock = instances[donor][1]["CLK"]
        text = reconnect(text, first, "CLK", clock)
        print(f"chain {chain}: {first} moved from clock net {own_clock} to {clock} (of {donor}, chain {other})")
    Path(out).write_text(text)


if __name__ == "__main__":
    main()
