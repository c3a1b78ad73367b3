#!/usr/bin/env python3
"""Register banks of a netlist whose every enable became a clock gate, with
the share of clk cycles in which each loads on the workload and the power
that a gate would save."""
import argparse
import collections
import re
import sys

# power per flip-flop and per gate at TT, 1.125 GHz
# The flip-flop figure is the release 1.0 sign-off power of a register-file
# flip-flop whose data never moves, so it is the clock pin alone. The leaf
# figure is the share of the clock tree that a gate stops with its bank: the
# leaf net's pin and wire load and the leaf buffer, per flip-flop.
FLOP_CLOCK_UW = 1.37
LEAF_TREE_UW = 0.40
GATE_PIN_FF = 2.2
GATE_INTERNAL_UW = 1.2
VDD = 0.7
FREQUENCY_GHZ = 1.125
MIN_BANK = 16

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = ("module", "input", "output", "wire", "assign", "endmodule", "inout")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), whatever the line breaks."""
    cells = []
    for statement in open(path).read().split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def read_saif(path):
    """T1 and TC of every net, by its name with the scope below the top."""
    text = open(path).read()
    tokens = re.findall(r"\(|\)|\"[^\"]*\"|[^\s()]+", text)
    nets = {}
    duration = None
    stack = []
    scope = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                scope.append(tokens[position + 2].replace("\\", ""))
                position += 3
                continue
            if keyword == "DURATION":
                duration = float(tokens[position + 2])
            if len(stack) >= 2 and stack[-2] == "NET":
                name = keyword.replace("\\", "")
                values = {}
                position += 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = float(tokens[position + 2])
                    position += 4
                stack.pop()
                nets[".".join(scope[2:] + [name])] = values
                position += 1
                continue
            position += 2
            continue
        if token == ")":
            keyword = stack.pop()
            if keyword == "INSTANCE":
                scope.pop()
        position += 1
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    return duration, nets


def unit_of(name):
    match = re.match(r"(g_lane\[\d+\]\.u_\w+|u_\w+)\.", name)
    return match.group(1) if match else "top"


def register_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    return base.split(".")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("--clock-period-ns", type=float, default=0.889)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    cells = read_netlist(options.netlist)
    duration, nets = read_saif(options.saif)
    if "clk" not in nets:
        sys.exit("no activity for clk")
    cycles = nets["clk"]["TC"] / 2

    gates = {}
    for cell, name, pins in cells:
        if cell.startswith("ICG"):
            gates[pins["GCLK"]] = (name, pins["ENA"])

    banks = collections.defaultdict(lambda: {"flops": [], "gates": set()})
    free = collections.Counter()
    for cell, name, pins in cells:
        if not (cell.startswith("DFF") or cell.startswith("SDF")):
            continue
        clock = pins.get("CLK")
        if clock in gates:
            gate, enable = gates[clock]
            if gate.endswith("u_clock_gate.u_icg"):
                continue
            banks[enable]["flops"].append(name)
            banks[enable]["gates"].add(gate)
        elif clock == "clk":
            free[(unit_of(name), register_of(name))] += 1

    rows = []
    for enable, bank in banks.items():
        if enable not in nets:
            sys.exit(f"no activity for enable net {enable}")
        activity = nets[enable]
        share = activity.get("T1", 0.0) / duration
        flops = len(bank["flops"])
        units = collections.Counter(unit_of(flop) for flop in bank["flops"])
        registers = collections.Counter(register_of(flop) for flop in bank["flops"])
        # one gate for a bank of MIN_BANK flip-flops or more, the rest keep their multiplexers
        gated = flops >= MIN_BANK
        saving = flops * (1 - share) * (FLOP_CLOCK_UW + LEAF_TREE_UW) if gated else 0.0
        gate_cost = GATE_INTERNAL_UW + GATE_PIN_FF * VDD * VDD * FREQUENCY_GHZ if gated else 0.0
        rows.append({
            "unit": units.most_common(1)[0][0],
            "registers": ",".join(name for name, _ in registers.most_common(3)),
            "flops": flops,
            "gates": int(gated),
            "share": share,
            "saving_uw": saving,
            "cost_uw": gate_cost,
            "enable": enable,
        })
    rows.sort(key=lambda row: -(row["saving_uw"] - row["cost_uw"]))

    with open(options.output, "w") as out:
        out.write("unit\tregisters\tflops\tgated\tload_share\tsaving_uw\tgate_cost_uw\tenable_net\n")
        for row in rows:
            out.write(f"{row['unit']}\t{row['registers']}\t{row['flops']}\t{row['gates']}\t"
                      f"{row['share']:.4f}\t{row['saving_uw']:.1f}\t{row['cost_uw']:.1f}\t{row['enable']}\n")
        for (unit, register), count in sorted(free.items()):
            out.write(f"{unit}\t{register}\t{count}\t0\t1.0000\t0.0\t0.0\tnone\n")

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for row in rows:
        entry = by_unit[row["unit"]]
        entry[0] += row["flops"]
        entry[1] += row["saving_uw"]
        entry[2] += row["cost_uw"]
    for (unit, register), count in free.items():
        by_unit[unit][3] += count
    print(f"workload: {cycles:.0f} clk cycles")
    print(f"{'unit':32s} {'enabled':>8s} {'free':>6s} {'saving_mW':>10s} {'gates_mW':>9s}")
    total_saving = total_cost = 0.0
    for unit in sorted(by_unit, key=lambda key: -by_unit[key][1]):
        flops, saving, cost, free_flops = by_unit[unit]
        total_saving += saving
        total_cost += cost
        print(f"{unit:32s} {flops:8d} {free_flops:6d} {saving / 1000:10.2f} {cost / 1000:9.2f}")
    print(f"all banks: saving {total_saving / 1000:.2f} mW, gates {total_cost / 1000:.2f} mW, "
          f"net {(total_saving - total_cost) / 1000:.2f} mW")


if __name__ == "__main__":
    main()
