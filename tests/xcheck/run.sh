#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--patch FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

# SOURCES
# A patch is applied to a copy of the RTL, never to the work tree.
work=$root/build/checks/xcheck
source_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  work=$work/$(basename "$patch_file" .patch)
  source_root=$work/source
  rm -rf "$source_root"
  mkdir -p "$source_root/tb"
  cp -r "$root/rtl" "$root/design.json" "$source_root/"
  cp -r "$root/tb/models" "$source_root/tb/"
  patch -s -p1 -d "$source_root" < "$patch_file" || fail "patch $(basename "$patch_file") does not apply"
  echo "patched copy with $(basename "$patch_file")"
fi
mkdir -p "$work"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# BUILD
# Icarus reports every always_comb with a constant part-select as not fully supported. The
# process is then sensitive to the whole vector, which costs speed and changes no value.
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list"
(cd "$source_root" && timeout 300 iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb $files tb/models/*.v \
  "$root/tests/xcheck/xcheck_tb.sv") > "$work/build.log" 2>&1
status=$?
other=$(grep -v 'constant selects in always_\* processes are not fully supported' "$work/build.log")
if [ $status -ne 0 ]; then
  echo "$other" | head -n 20
  fail "Icarus cannot compile the design (log in $work/build.log)"
fi
if echo "$other" | grep -q 'sorry'; then
  echo "$other" | grep 'sorry' | head -n 20
  fail "Icarus does not fully support a construct of the design (log in $work/build.log)"
fi

# RUNS
# The first reset is as long as the project testbench's startup. The second is the short core
# reset of four cycles with a one-cycle ring reset, checked once both pin registers have passed it.
total=0
for run in "64 8 0" "4 1 2"; do
  set -- $run
  log=$work/run_$1_$2.log
  started=$(date +%s)
  timeout 600 vvp -n "$work/xcheck.vvp" +reset_cycles=$1 +ring_reset_cycles=$2 +settle_edges=$3 > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - started ))
  grep -E '^(ERROR|UNKNOWN|core reset|xcheck)' "$log" | head -n 30
  echo "run time $seconds s"
  [ $status -eq 0 ] || fail "simulation exit status $status (log in $log)"
  summary=$(grep '^xcheck checked cycles' "$log")
  [ -n "$summary" ] || fail "simulation did not finish (log in $log)"
  cycles=$(echo "$summary" | sed -n 's/.*checked cycles \([0-9]*\),.*/\1/p')
  unknown=$(echo "$summary" | sed -n 's/.*unknown \([0-9]*\)$/\1/p')
  [ "${cycles:-0}" -gt 0 ] || fail "nothing checked"
  [ "$unknown" -eq 0 ] || fail "$unknown unknown control output samples after reset ($1 core cycles, $2 ring cycles)"
  grep -q '^ERROR' "$log" && fail "testbench error (log in $log)"
  total=$((total + cycles))
done
echo "PASS xcheck: no control output unknown in $total checked cycles after reset"
