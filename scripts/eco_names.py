#!/usr/bin/env python3
"""Give the patched synthesis's registers the instance names of the released one.

usage: eco_names.py RELEASED.tsv PATCHED.tsv FILE..

Synthesis names a flip-flop after its register and the kind of cell it inferred
(view_word[0]$_SDFF_PP0_ against view_word[0]$_DFF_P_), and that kind can change
with an unrelated edit. A register kept by both runs, whose instance differs only
in that suffix, takes the released name in each FILE, in place.
"""
import re
import sys


def fail(message):
    sys.exit(f"eco_names: {message}")


def read_record(path):
    kept = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] not in ("kept", "removed"):
            fail(f"{path}: unread line {line.strip()!r}")
        if fields[1] == "kept":
            kept[fields[0]] = fields[2]
    if not kept:
        fail(f"{path} lists no kept register")
    return kept


def base(instance):
    return instance.split("$", 1)[0]


def main():
    if len(sys.argv) < 4:
        fail("usage: eco_names.py RELEASED.tsv PATCHED.tsv FILE..")
    released, patched = read_record(sys.argv[1]), read_record(sys.argv[2])
    renames = {}
    for source, instance in patched.items():
        old = released.get(source)
        if old is None or old == instance:
            continue
        if base(old) != base(instance):
            fail(f"{source} is {old} in the released netlist and {instance} in the patched one")
        renames[instance] = old
    taken = set(patched.values())
    clashes = [old for new, old in renames.items() if old in taken and old not in renames]
    if clashes:
        fail(f"released names already used in the patched netlist: {', '.join(clashes[:6])}")

    # escaped identifiers end at white space
    pattern = re.compile(r"\\(\S+)(?=\s)")
    for path in sys.argv[3:]:
        text = open(path).read()
        count = 0

        def swap(match):
            nonlocal count
            name = match.group(1)
            if name in renames:
                count += 1
                return "\\" + renames[name]
            return match.group(0)

        text = pattern.sub(swap, text)
        if path.endswith(".tsv"):
            lines = []
            for line in text.splitlines(keepends=True):
                fields = line.split("\t")
                if len(fields) >= 6 and not line.startswith("#") and fields[2] in renames:
                    fields[2] = renames[fields[2]]
                    count += 1
                lines.append("\t".join(fields))
            text = "".join(lines)
        open(path, "w").write(text)
        print(f"eco_names: {path}: {count} names of {len(renames)} registers renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
