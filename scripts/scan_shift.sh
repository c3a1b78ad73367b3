#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST BUILD_DIR CELL_MODELS" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
cells=$(realpath -m "$3")

fail() {
  echo "$1"
  echo "scan-shift: FAIL on $netlist"
  exit 1
}

for file in "$netlist" "$cells"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out"
cd "$root"

# chains traced in the netlist
python3 scripts/scan_chains.py "$netlist" "$out/chains.args" > "$out/chains.txt" 2>&1
status=$?
cat "$out/chains.txt"
[ $status -eq 0 ] || fail "chain tracing failed (exit $status)"

cat > "$out/files.f" <<FILES
$cells
$root/tb/models/fakeram_256x128.v
$root/tb/models/fakeram_256x64.v
$netlist
$root/tests/scan/scan_shift_tb.sv
FILES

# shift, judged by the testbench's closing lines
status=0
make -s -f tools/sim.mk sim-run SIM_FILES="$out/files.f" SIM_TOP=scan_shift_tb \
  SIM_ARGS="$(tr '\n' ' ' < "$out/chains.args")" SIM_LOG="$out/shift.log" || status=$?
grep '^scan chain\|passed,' "$out/shift.log"
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/shift.log" || ! grep -q '^SCAN PASS$' "$out/shift.log"; then
  fail "simulation failed (exit $status, log $out/shift.log)"
fi
echo "scan-shift: PASS on $netlist"
