#!/usr/bin/env python3
import re
import sys

USAGE = """usage: swap_cell.py NETLIST OUT INSTANCE MASTER
  writes a copy of the Verilog netlist in which the cell INSTANCE has the
  master MASTER, with the same pin connections"""


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, out, instance, master = sys.argv[1:5]
    pattern = re.compile(r"^(\s*)(\S+)(\s+)" + re.escape(instance) + r"(\s*\()")
    changed = 0
    with open(source) as lines, open(out, "w") as handle:
        for line in lines:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{master}{match.group(3)}{instance}{match.group(4)}{line[match.end():]}"
                changed += 1
            handle.write(line)
    if changed != 1:
        sys.exit(f"{instance}: {changed} cells of that name in {source}, expected 1")


if __name__ == "__main__":
    main()
