#!/bin/bash
# The equivalence of a netlist with its word-level reference, in parts.
#
# usage: parts.sh DIR JOBS THREADS BUDGET_S LIBERTY...
#   DIR is a real folder (no link on the way) that holds in/golden.v and
#   in/candidate.v. Yosys reads both into JSON, cones.py cuts them into parts at
#   the state elements, and eqcheck proves each part, golden against candidate,
#   JOBS parts at a time with THREADS threads each. Exit 0 only if every part
#   is EQUIVALENT.
set -u
dir=$1 jobs=$2 threads=$3 budget=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
cd "$dir" || exit 5
rm -rf json parts verdicts.txt
mkdir -p json parts

reads=""
liberty=""
for lib in "$@"; do
  reads+="read_liberty -lib $lib; "
  liberty+="${liberty:+, }'$lib'"
done
printf '%s\n' "$@" > json/libraries.txt

for design in golden candidate; do
  TMPDIR=/tmp yosys -q -l json/$design.log -p "$reads read_verilog -icells in/$design.v; hierarchy -top mvs_engine; write_json json/$design.json" \
    > /dev/null || { echo "parts: Yosys could not read in/$design.v"; exit 5; }
done
python3 "$here/cones.py" json/golden.json json/candidate.json json/libraries.txt json || exit 5

expected=$(($(wc -l < json/parts.tsv) - 1))

prove_part() {
  local part=$1 job=parts/$1 design status verdict
  mkdir -p $job/in
  for design in golden candidate; do
    TMPDIR=/tmp yosys -q -p "$reads read_json json/$part.$design.json; write_verilog -noattr -noexpr $job/in/$design.v" \
      > $job/yosys.log 2>&1 || { printf '%s\t5\tYosys could not write the part\n' "$part" > $job/verdict; return; }
  done
  cat > $job/job <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: mvs_engine
verilog_design2_top: mvs_engine
registers: paired
coarse_cells: words
golden_x: free
control_rule: off
constants: {in__scan_en__0: 0}
liberty_files: [$liberty]
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
JOB
  (cd $job && eqcheck --config job > eqcheck.out 2>&1)
  status=$?
  verdict=$(grep -o 'Verdict: [A-Z-]*' $job/eqcheck.out | head -1)
  printf '%s\t%s\t%s\n' "$part" "$status" "${verdict:-no verdict}" > $job/verdict
}

for json in json/*.golden.json; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  prove_part "$(basename "$json" .golden.json)" &
done
wait
for json in json/*.golden.json; do
  part=$(basename "$json" .golden.json)
  cat parts/$part/verdict 2>/dev/null || printf '%s\t5\tno verdict\n' "$part"
done | tee verdicts.txt

proved=$(awk -F'\t' '$2 == 0 && $3 == "Verdict: EQUIVALENT"' verdicts.txt | wc -l)
points=$(awk -F'\t' 'NR > 1 { n += $2 } END { print n }' json/parts.tsv)
echo "parts: $proved of $expected parts EQUIVALENT, $points compare points"
[ "$proved" -eq "$expected" ] && [ "$expected" -gt 0 ]
