#!/usr/bin/env python3
import re
import sys

USAGE = """usage: rewire_pin.py NETLIST OUT INSTANCE PIN NET
  writes a copy of the Verilog netlist in which pin PIN of the cell INSTANCE
  is connected to NET instead of its own net"""


def main():
    if len(sys.argv) != 6:
        sys.exit(USAGE)
    source, out, instance, pin, net = sys.argv[1:6]
    text = open(source).read()
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"{instance}: no such cell in {source}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
    if len(connection.findall(body)) != 1:
        sys.exit(f"{instance}: pin {pin} is not connected once")
    body = connection.sub(f".{pin}({net})", body)
    with open(out, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])


if __name__ == "__main__":
    main()
