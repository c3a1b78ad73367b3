#!/usr/bin/env python3
import re
import sys

USAGE = """usage: break_def.py DEF OUT FAULT NAME
  pin   the pin NAME moves to the east edge of the die at the same height
  flip  the instance NAME is mirrored about its vertical axis (N and FN swap)"""

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("pin", "flip"):
        sys.exit(USAGE)
    source, out, fault, name = sys.argv[1:5]
    die_right = None
    section = None
    in_pin = False
    changed = 0
    with open(source) as lines, open(out, "w") as handle:
        for line in lines:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die_right = int(match.group(3))
            if re.match(r"(PINS|COMPONENTS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None

            if fault == "flip" and section == "COMPONENTS" and line.split()[1:2] == [name]:
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
                old = match.group(4)
                line = line[:match.start(4)] + FLIPPED[old] + line[match.end(4):]
                print(f"{name}: {old} to {FLIPPED[old]}")
                changed += 1
            if fault == "pin" and section == "PINS":
                if line.lstrip().startswith("- "):
                    in_pin = line.split()[1] == name
                match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", line)
                if in_pin and match:
                    # the M4 pin shape reaches 42 nm either side of its origin
                    x = die_right - 42
                    line = f"{line[:match.start(1)]}{x} {match.group(2)} ) {match.group(3)} ;\n"
                    print(f"{name}: x {match.group(1)} to {x}")
                    changed += 1
            handle.write(line)
    if changed != 1:
        sys.exit(f"{changed} places changed for {name}")


if __name__ == "__main__":
    main()
