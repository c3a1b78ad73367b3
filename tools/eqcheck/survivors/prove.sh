#!/bin/bash
# usage: prove.sh DIR PATCH TOP WALL_S THREADS [SOURCE..] -- LIBERTY..
#
# Proves the RTL with PATCH applied against the frozen RTL at the level of TOP.
# SOURCE files, read after those of design.json, hold a wrapper that forms a
# wider scope. The exit code is that of the proof (0 equivalent, 1 not
# equivalent, 2 no answer). Codes from 3 up mean that a step could not run.
set -u
dir=$1 patch=$2 top=$3 wall=$4 threads=$5
shift 5
scope=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do scope+=("$(realpath "$1")"); shift; done
[ $# -gt 0 ] && shift
libs=("$@")
root=$(pwd)
here=$(cd "$(dirname "$0")" && pwd)

read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ "${#files[@]}" -gt 0 ] || { echo "prove: design.json lists no files"; exit 5; }
[ "${#libs[@]}" -gt 0 ] || { echo "prove: no libraries given"; exit 5; }

seq_lib=""
liberty=""
for lib in "${libs[@]}"; do
  case $lib in *_SEQ_*) seq_lib=$lib ;; esac
  liberty+="${liberty:+, }'$lib'"
done
[ -n "$seq_lib" ] || { echo "prove: no library of sequential cells"; exit 5; }

# eqcheck refuses a path through a link, so the folder is taken as real
rm -rf "$dir"
mkdir -p "$dir"
dir=$(realpath "$dir")
mkdir -p "$dir/mutant" "$dir/synthesis/in" "$dir/proof/in"

# mutated copy
cp -r rtl "$dir/mutant/rtl"
patch -s -p1 -d "$dir/mutant" --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1 \
  || { cat "$dir/patch.log"; echo "prove: $patch does not apply"; exit 5; }
diff -r rtl "$dir/mutant/rtl" > "$dir/mutant.diff"
[ -s "$dir/mutant.diff" ] || { echo "prove: $patch changes nothing"; exit 5; }

# word-level reference of the frozen RTL, nothing optimised
gatesyn ref --top "$top" --lib "$seq_lib" -o "$dir/proof/in/golden.v" --findings "$dir/golden.findings" \
  "${files[@]}" "${scope[@]}" > "$dir/golden.log" 2>&1 \
  || { tail -20 "$dir/golden.log"; echo "prove: no reference of the frozen RTL"; exit 5; }

# netlist and word-level design of the mutated copy, every register kept
(cd "$dir/mutant" && gatesyn "$root/tools/eqcheck/unit_words.tcl" "$dir/netlist" "$top" "$threads" \
  "${files[@]}" "${scope[@]}") > "$dir/netlist.log" 2>&1 \
  || { tail -20 "$dir/netlist.log"; echo "prove: no netlist of the mutated RTL"; exit 5; }
cp "$dir/netlist/words.v" "$dir/synthesis/in/golden.v"
cp "$dir/netlist/$top.v" "$dir/synthesis/in/candidate.v"
cp "$dir/netlist/$top.v" "$dir/proof/in/candidate.v"

write_job() {
  { cat "$1"
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$liberty]"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"; } > "$2/job"
}

run_job() {
  local start status
  start=$(date +%s)
  (cd "$1" && eqcheck --config job > eqcheck.out 2>&1)
  status=$?
  echo "$(basename "$1"): exit $status after $(( $(date +%s) - start )) s, $(grep -o 'Verdict: .*' "$1/eqcheck.out" | tail -1)"
  return $status
}

# the mutated netlist against the mutated RTL as read, register by register
write_job "$here/synthesis.job" "$dir/synthesis"
run_job "$dir/synthesis"
status=$?
[ $status -eq 0 ] || { echo "prove: the netlist is not shown to be the mutated RTL"; exit $(( status < 3 ? 6 : status )); }

# the mutated netlist against the frozen RTL, from the reset on
write_job "$here/mutant.job" "$dir/proof"
run_job "$dir/proof"
