#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [BUILD_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
out=$(realpath -m "${2:-$root/build/checks/scan_shift}")
mkdir -p "$out"
cd "$root"

# cell models from Liberty, chains traced in the netlist
python3 scripts/cell_models.py "$out/cells" > /dev/null
python3 scripts/scan_chains.py "$netlist" "$out/chains.args" | tee "$out/chains.txt"

cat > "$out/files.f" <<FILES
$out/cells/asap7_cells.v
$root/tb/models/fakeram_256x128.v
$root/tb/models/fakeram_256x64.v
$netlist
$root/tests/scan/scan_shift_tb.sv
FILES

# shift, judged by the testbench's closing lines
status=0
make -s -f tools/sim.mk sim-run SIM_FILES="$out/files.f" SIM_TOP=scan_shift_tb \
  SIM_ARGS="$(tr '\n' ' ' < "$out/chains.args")" SIM_LOG="$out/shift.log" || status=$?
grep '^scan chain\|passed,' "$out/shift.log" || true
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/shift.log" || ! grep -q '^SCAN PASS$' "$out/shift.log"; then
  echo "scan shift FAILED on $netlist (log: $out/shift.log)"
  exit 1
fi
echo "scan shift passed on $netlist"
