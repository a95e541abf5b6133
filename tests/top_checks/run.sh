#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=""
runs=""
vectors=""
reuse=0
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --run) runs="$runs $2"; shift 2 ;;
    --vectors) vectors=$(realpath "$2"); shift 2 ;;
    --reuse) reuse=1; shift ;;
    *) echo "usage: $0 [--patch FILE] [--run NAME]... [--vectors DIR] [--reuse]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL top_checks: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# SOURCES
# A patch is applied to a copy of the RTL, never to the work tree.
work=$root/build/checks/top_checks/plain
source_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  work=$root/build/checks/top_checks/$(basename "$patch_file" .patch)
  source_root=$work/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/"
  patch -s -p1 -d "$source_root" < "$patch_file" || fail "patch $(basename "$patch_file") does not apply"
  echo "patched copy with $(basename "$patch_file")"
fi
mkdir -p "$work"

# RUNS
# The top bench's runs as design.json lists them, or those asked for. Sign-off's bench
# may not look inside the design, so the checkers that bind to its modules join the
# bench only here.
read -r rtl_files bench_files all_runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(",".join(design["files"]), ",".join(design["bench"]["files"]),
      ",".join(arg.removeprefix("+test=") for arg in design["bench"]["plusargs"]))
' "$root/design.json") || fail "cannot read design.json"
[ -n "$runs" ] || runs=${all_runs//,/ }

# BUILD
# With --reuse a build that is newer than every source it was made from is kept.
sources=""
for file in ${rtl_files//,/ }; do sources="$sources $source_root/$file"; done
for file in ${bench_files//,/ }; do sources="$sources $root/$file"; done
checks=$(ls "$root"/tests/top_checks/*_check.sv) || fail "no checkers in tests/top_checks"
binary=$work/obj/Vdabola_lu_tb
started=$(date +%s)
if [ "$reuse" -eq 1 ] && [ -x "$binary" ] && \
   [ -z "$(find "$root"/tb/models/*.v $sources $checks "$0" -newer "$binary" 2> /dev/null)" ]; then
  echo "reusing the build in $work/obj"
else
  rm -f "$binary"
  timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -j 3 --top-module dabola_lu_tb -Mdir "$work/obj" \
    "$root"/tb/models/*.v $sources $checks > "$work/build.log" 2>&1 \
    || { grep -m 20 -E '%Error' "$work/build.log"; fail "Verilator build failed (log in $work/build.log)"; }
fi
built=$(date +%s)

# A run passes with BENCH PASS and no error or BENCH FAIL on the way. With --vectors the
# runs take their cases from that folder, and their logs carry its name.
failed=0
count=0
case_args=()
log_suffix=""
if [ -n "$vectors" ]; then
  [ -d "$vectors" ] || fail "no vector folder $vectors"
  case_args=(+vectors="$vectors")
  log_suffix=_$(basename "$vectors")
fi
for run in $runs; do
  log=$work/run_$run$log_suffix.log
  (cd "$root" && timeout 120 "$work/obj/Vdabola_lu_tb" +test="$run" +period_ns=1.111 "${case_args[@]}") > "$log" 2>&1
  status=$?
  count=$((count + 1))
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -qE 'BENCH FAIL|%Error' "$log"; then
    failed=$((failed + 1))
    echo "fail $run: $(grep -m 1 -E '%Error|BENCH FAIL' "$log")"
  else
    echo "pass $run"
  fi
done
finished=$(date +%s)
echo "build $((built - started)) s, simulation $((finished - built)) s"
[ "$failed" -eq 0 ] || fail "$failed of $count runs fail"
echo "PASS top_checks: $count runs pass"
