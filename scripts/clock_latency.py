#!/usr/bin/env python3
import json
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

if len(sys.argv) != 2:
    sys.exit("usage: clock_latency.py SIGNOFF_RUN_DIR")
run_dir = Path(sys.argv[1])
report = json.loads((run_dir / "report.json").read_text())
clocks_check = report.get("checks", {}).get("clocks")
if clocks_check is None:
    sys.exit(f"{run_dir / 'report.json'} holds no clocks check")
figures = {name: figure["value"] for name, figure in clocks_check["figures"].items()}

# arrival of every register clock pin, from each mode and corner's timing facts
rows = []
tables = sorted(run_dir.glob("timing/*/*/sta.tsv"))
if not tables:
    sys.exit(f"no timing facts under {run_dir / 'timing'}")
for table in tables:
    mode, corner = table.parent.parent.name, table.parent.name
    arrivals = {}
    periods = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            sys.exit(f"{table} line {number}: cannot read '{line}'")
    if set(arrivals) != set(periods):
        sys.exit(f"{table}: arrivals for {sorted(arrivals)}, clocks {sorted(periods)}")

    for clock, values in sorted(arrivals.items()):
        mean = sum(values) / len(values)
        # the mean must be the run's own figure, or the facts were misread
        figure = figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
        if figure is None or abs(mean - figure) > 1e-6:
            sys.exit(f"{mode} {corner} {clock}: mean arrival {mean:.6f} ns, the run reports {figure}")
        rows.append((mode, clock, corner, periods[clock], len(values), min(values), max(values), mean))

rows.sort(key=lambda row: (row[0], row[1], CORNERS.index(row[2]) if row[2] in CORNERS else 9))
print(".. list-table::")
print("   :header-rows: 1")
print()
headings = ["Mode", "Clock", "Corner", "Period (ns)", "Sinks", "Insertion min (ps)",
            "Insertion max (ps)", "Mean (ps)", "Skew (ps)"]
print("   * - " + "\n     - ".join(headings))
for mode, clock, corner, period, count, low, high, mean in rows:
    cells = [mode, clock, corner, f"{period:.3f}", f"{count:,}", f"{low * 1e3:.1f}", f"{high * 1e3:.1f}",
             f"{mean * 1e3:.1f}", f"{(high - low) * 1e3:.1f}"]
    print("   * - " + "\n     - ".join(cells))
print()
print(f"Run folder {run_dir}, clocks check {clocks_check['status']}, "
      f"greatest skew {figures['clock_skew_ns'] * 1e3:.1f} ps.")
