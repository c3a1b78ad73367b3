#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 8
CLOCKS = {i: "clk" for i in range(7)} | {7: "regclk"}

# single-input cells that pass a scan or clock path on
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "output", "inout", "wire", "endmodule", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = [side.strip() for side in statement[len("assign"):].split("=", 1)]
            loads[right].append(("assign", left))
            drivers[left] = ("assign", right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"cannot read statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net.strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers


def next_stage(instances, loads, net, chain):
    # every scan input or scan port reached through buffers and inverters
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        # a port buffer of the layout drives the scan output directly
        if current == f"scan_out[{chain}]":
            found.append(("port", current, inversions))
            continue
        for name, pin in loads.get(current, []):
            if name == "assign":
                if pin == f"scan_out[{chain}]":
                    found.append(("port", pin, inversions))
                else:
                    pending.append((pin, inversions))
                continue
            cell, pins = instances[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inversions))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((pins["Y"], inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((pins["Y"], inversions + 1))
    return found


def root(instances, drivers, net):
    # the port behind a clock or enable net, with the inversions on the way
    inversions = 0
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None:
            return net, inversions
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inversions += 1
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return f"{cell} {name}", inversions
    return "loop", inversions


def trace(instances, loads, drivers):
    # flip-flops of each chain from scan_in to scan_out, with the errors met
    chains = []
    errors = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        clocks = set()
        enables = set()
        broken = False
        while True:
            found = next_stage(instances, loads, net, chain)
            if len(found) != 1:
                where = flops[-1] if flops else net
                names = ", ".join(entry[1] for entry in found[:4]) or "nothing"
                errors.append(f"chain {chain}: after {len(flops)} flip-flops ({where}) the path reaches {names}")
                broken = True
                break
            kind, name, passed = found[0]
            inversions += passed
            if kind == "port":
                break
            if name in flops:
                errors.append(f"chain {chain}: loops at {name}")
                broken = True
                break
            flops.append(name)
            pins = instances[name][1]
            inversions += 1
            clock, clock_inversions = root(instances, drivers, pins["CLK"])
            clocks.add(clock if clock_inversions % 2 == 0 else f"~{clock}")
            enable, enable_inversions = root(instances, drivers, pins["SE"])
            enables.add(enable if enable_inversions % 2 == 0 else f"~{enable}")
            net = pins["QN"]
        chains.append(None if broken else (flops, inversions % 2, clocks, enables))
    return chains, errors


def main():
    instances, loads, drivers = parse(sys.argv[1])
    chains, errors = trace(instances, loads, drivers)
    plusargs = []
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'clock':>8} {'enable':>8}  first / last flip-flop")
    for chain, traced in enumerate(chains):
        if traced is None:
            continue
        flops, invert, clocks, enables = traced
        print(f"{chain:>5} {len(flops):>6} {('yes' if invert else 'no'):>9} {'/'.join(sorted(clocks)):>8} "
              f"{'/'.join(sorted(enables)):>8}  {flops[0] if flops else '-'} / {flops[-1] if flops else '-'}")
        if enables != {"scan_en"}:
            errors.append(f"chain {chain}: scan enables come from {sorted(enables)}")
        if clocks != {CLOCKS[chain]}:
            errors.append(f"chain {chain}: clocks {sorted(clocks)}, expected {CLOCKS[chain]}")
        plusargs.append(f"+chain_length{chain}={len(flops)} +chain_invert{chain}={invert}")
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    print(f"scan flip-flops in the netlist: {scan_flops}")
    if not errors and scan_flops != sum(int(entry.split()[0].split("=")[1]) for entry in plusargs):
        errors.append(f"{scan_flops} scan flip-flops, but fewer on the chains")
    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(1)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            handle.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
