#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The read data of CHANGED joins the held read data of bits 8:0 as an OR term,
# rather than as a copy of the whole read multiplexer. At 0x0024 every other
# source of the multiplexer reads 0, so the original cone stays as it is.
ADDRESS = 0x0024
ADDRESS_BITS = 16
DATA_BITS = 9
HOLD = "u_reg_file.rdata_hold[{bit}]$_DFF_P_"
ADDRESS_REGISTER = "u_reg_file.access_addr[{bit}]$_DFF_P_"
CHANGED_REGISTER = re.compile(r"^u_sequencer\.changed_last\[(\d+)\]\$")
PREFIX = "eco_read_"


def fail(message):
    print(f"eco read path: {message}")
    sys.exit(1)


def escaped(name):
    return "\\" + name + " "


def instance_pins(text, name):
    match = re.search(r"^\s+\S+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if not match:
        fail(f"no instance {name}")
    return match, dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(1)))


def render(master, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {master} {name} (\n{body}\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("delta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delta-out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    delta = json.load(open(args.delta))

    # sources
    address_nets = []
    for bit in range(ADDRESS_BITS):
        _, pins = instance_pins(text, ADDRESS_REGISTER.format(bit=bit))
        address_nets.append(pins["QN"].strip())
    changed_nets = {}
    for cell in delta["new_cells"]:
        match = CHANGED_REGISTER.match(cell["name"])
        if match:
            changed_nets[int(match.group(1))] = cell["connections"]["QN"]
    if sorted(changed_nets) != list(range(DATA_BITS)):
        fail(f"the delta holds changed_last bits {sorted(changed_nets)}")
    for item in delta["reconnected"]:
        if item["cell"].startswith("u_reg_file.rdata_hold["):
            fail(f"{item['cell']}/{item['pin']} is already reconnected by the splice")

    cells = []
    nets = []

    def cell(master, name, pins):
        cells.append((master, PREFIX + name, pins))

    def net(name):
        nets.append(f"{PREFIX}{name}_net")
        return nets[-1]

    # address decode from the inverted register outputs
    ones = [bit for bit in range(ADDRESS_BITS) if ADDRESS >> bit & 1]
    zeros = [bit for bit in range(ADDRESS_BITS) if not ADDRESS >> bit & 1]
    if len(ones) != 2 or len(zeros) != 14:
        fail("the decode is written for two set address bits")
    cell("NOR2x1_ASAP7_75t_R", "ones", {"A": address_nets[ones[0]], "B": address_nets[ones[1]], "Y": net("ones")})
    groups = [zeros[0:5], zeros[5:10], zeros[10:14]]
    group_nets = []
    for index, group in enumerate(groups):
        master = "AND5x1_ASAP7_75t_R" if len(group) == 5 else "AND4x1_ASAP7_75t_R"
        pins = {pin: address_nets[bit] for pin, bit in zip("ABCDE", group)}
        pins["Y"] = net(f"zeros_{index}")
        group_nets.append(pins["Y"])
        cell(master, f"zeros_{index}", pins)
    cell("AND4x1_ASAP7_75t_R", "hit", {"A": PREFIX + "ones_net", "B": group_nets[0], "C": group_nets[1],
                                       "D": group_nets[2], "Y": net("hit")})

    # data bits
    reconnected = []
    old_nets = {}
    for bit in range(DATA_BITS):
        hold = HOLD.format(bit=bit)
        _, pins = instance_pins(text, hold)
        old = pins["D"].strip()
        old_nets[bit] = old
        cell("INVx1_ASAP7_75t_R", f"value_{bit}", {"A": changed_nets[bit], "Y": net(f"value_{bit}")})
        cell("AO21x1_ASAP7_75t_R", f"data_{bit}", {"A1": PREFIX + "hit_net", "A2": PREFIX + f"value_{bit}_net",
                                                   "B": old, "Y": net(f"data_{bit}")})
        reconnected.append((hold, "D", old, PREFIX + f"data_{bit}_net"))

    # the netlist, edited in place
    for hold, pin, old, new in reconnected:
        match, _ = instance_pins(text, hold)
        block = match.group(0)
        edited, count = re.subn(r"\.D\(\s*" + re.escape(old) + r"\s*\)", f".D({new})", block)
        if count != 1:
            fail(f"{hold}/D not found once")
        text = text[:match.start()] + edited + text[match.end():]
    end = text.rfind("endmodule")
    if end < 0:
        fail("no endmodule")
    first_cell = re.search(r"^  [A-Z]\w+_ASAP7_75t_\w+ ", text, flags=re.M)
    wires = "".join(f"  wire {name};\n" for name in nets)
    instances = "".join(render(master, name, pins) for master, name, pins in cells)
    text = text[:first_cell.start()] + wires + text[first_cell.start():end] + instances + text[end:]
    header = f"/* read path of CHANGED added by scripts/eco_read_path.py to {args.netlist} */\n"
    open(args.out, "w").write(header + text)

    # the delta for the layout
    driver_of = {}
    for match in re.finditer(r"^  ([A-Z]\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, flags=re.M | re.S):
        name = match.group(2).lstrip("\\")
        for pin, net_name in re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)):
            if pin in ("Y", "QN", "CON", "SN", "Q"):
                driver_of.setdefault(net_name.strip(), f"{name}/{pin}")
    for master, name, pins in cells:
        delta["new_cells"].append({"name": name, "master": master, "connections": dict(sorted(pins.items()))})
        for pin, net_name in pins.items():
            if net_name in nets or net_name in delta["new_nets"]:
                continue
            if net_name not in driver_of:
                fail(f"no driver of {net_name}")
            delta["existing_nets"][net_name] = {"driver": driver_of[net_name]}
    # The layout may have rebuilt the old read data's driver, so the old net is
    # found there as the one on the register's D pin before it moves.
    for bit, old in old_nets.items():
        delta["existing_nets"][old] = {"driver": "load:" + HOLD.format(bit=bit) + "/D"}
    delta["new_nets"].extend(nets)
    for hold, pin, old, new in reconnected:
        delta["reconnected"].append({"cell": hold, "pin": pin, "net": new})
    json.dump(delta, open(args.delta_out, "w"), indent=1)
    print(f"eco read path: {len(cells)} cells added, {len(reconnected)} pins reconnected; "
          f"delta now {len(delta['new_cells'])} cells, {len(delta['removed_cells'])} removed")


if __name__ == "__main__":
    main()
