#!/usr/bin/env python3
"""Prints the static-drop feed points of signoff/mvs_engine.toml from a layout DEF.

The processor's bumps form a 50 um staggered array for each rail: VDD at
(25 + 50i, 25 + 50j) and VSS offset from it by 25 um in both directions. Each
bump site feeds the nearest M9 strap of its rail at the same height.
"""

import re
import sys

PITCH = 50.0
FIRST = 25.0


def straps(path):
    units = 1000.0
    found = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            if net not in found:
                continue
            for x1, y1, x2, y2 in re.findall(
                    r"M9 \d+ (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                found[net].append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return found


def die_size(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    return int(box.group(3)) / units, int(box.group(4)) / units


def sites(width, height, offset):
    points = []
    y = FIRST + offset
    while y < height:
        x = FIRST + offset
        while x < width:
            points.append((x, y))
            x += PITCH
        y += PITCH
    return points


def main():
    path = sys.argv[1]
    width, height = die_size(path)
    rails = straps(path)
    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        vertical = [s for s in rails[net] if s[0] == s[2]]
        if not vertical:
            sys.exit("no vertical M9 strap of %s in %s" % (net, path))
        points = []
        for x, y in sites(width, height, offset):
            near = min(vertical, key=lambda s: abs(s[0] - x))
            low, high = sorted((near[1], near[3]))
            points.append('["M9", %.3f, %.3f]' % (near[0], min(max(y, low), high)))
        print("sources.%s = [%s]" % (net, ", ".join(points)))


if __name__ == "__main__":
    main()
