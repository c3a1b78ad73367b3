#!/usr/bin/env python3
import json
import sys
from pathlib import Path

USAGE = """usage: raise_power.py RUN_DIR OUT_DIR INSTANCE MILLIWATTS
  copies the sign-off power report with the memory's internal power raised so
  that its total is MILLIWATTS, and the run's macro figure raised to match"""


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    run_dir, out_dir, instance = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    target = float(sys.argv[4]) * 1e-3
    (out_dir / "power").mkdir(parents=True, exist_ok=True)

    added = None
    with open(run_dir / "power/instances.tsv") as source, open(out_dir / "power/instances.tsv", "w") as copy:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == instance:
                added = target - float(fields[5])
                fields[2] = repr(float(fields[2]) + added)
                fields[5] = repr(target)
                line = "\t".join(fields) + "\n"
            copy.write(line)
    if added is None:
        sys.exit(f"no row for {instance}")

    report = json.loads((run_dir / "report.json").read_text())
    figure = report["checks"]["power"]["figures"]["macro_power_mw"]
    figure["value"] += added * 1e3
    (out_dir / "report.json").write_text(json.dumps(report, indent=1))
    print(f"{instance}: total {target * 1e3:.3f} mW, macro figure {figure['value']:.4f} mW")


if __name__ == "__main__":
    main()
