#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
levels=""
runs=""
patch_file=""
vectors=""
reuse=0
while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$levels $2"; shift 2 ;;
    --run) runs="$runs $2"; shift 2 ;;
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --vectors) vectors=$(realpath "$2"); shift 2 ;;
    --reuse) reuse=1; shift ;;
    *) echo "usage: $0 [--level partition|top]... [--run NAME]... [--patch FILE] [--vectors DIR] [--reuse]"; exit 2 ;;
  esac
done
[ -n "$levels" ] || levels="partition top"

fail() {
  echo "FAIL walker_done: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

checker=$root/tb/lu_walker_done_check.sv
[ -f "$checker" ] || fail "no checker $checker"
work=$root/build/checks/walker_done

# PATCHED RTL
# A patch is applied to a copy of the RTL, never to the work tree.
source_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  work=$work/$(basename "$patch_file" .patch)
  source_root=$work/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/"
  patch -s -p1 -d "$source_root" < "$patch_file" || fail "patch $(basename "$patch_file") does not apply"
  echo "patched copy with $(basename "$patch_file")"
fi
failed=0
count=0

for level in $levels; do
  case "$level" in
    partition) top=lu_column_tb ;;
    top) top=dabola_lu_tb ;;
    *) fail "unknown level $level" ;;
  esac

  # RUNS AND SOURCES
  # The runs that sign-off lists for the level, or those asked for. Sign-off's benches may
  # not look inside the design, so the checker joins them only here.
  read -r sources level_runs < <(python3 - "$root" "$level" "$source_root" <<'PYTHON'
import json, sys, tomllib
root, level, source_root = sys.argv[1], sys.argv[2], sys.argv[3]
if level == "partition":
    design = json.load(open(f"{root}/designs/lu_column.json"))
    config = tomllib.load(open(f"{root}/signoff/lu_column.toml", "rb"))
    benches = [b for b in config.get("extra_bench", []) if b["top"] == "lu_column_tb"]
    files = design["files"] + [f for b in benches for f in b["files"]]
    plusargs = [arg for b in benches for arg in b["plusargs"]]
else:
    design = json.load(open(f"{root}/design.json"))
    files = design["files"] + [f for f in design["bench"]["files"] if f not in design["files"]]
    plusargs = design["bench"]["plusargs"]
print(",".join(f"{source_root if f.startswith('rtl/') else root}/{f}" for f in files), ",".join(arg.removeprefix("+test=") for arg in plusargs))
PYTHON
) || fail "cannot read the $level runs"
  level_list=$runs
  [ -n "$level_list" ] || level_list=${level_runs//,/ }

  # BUILD
  # With --reuse a build that is newer than every source it was made from is kept.
  mkdir -p "$work/$level"
  binary=$work/$level/obj/V$top
  started=$(date +%s)
  if [ "$reuse" -eq 1 ] && [ -x "$binary" ] && \
     [ -z "$(find "$root"/tb/models/*.v ${sources//,/ } "$checker" "$0" -newer "$binary" 2> /dev/null)" ]; then
    echo "reusing the build in $work/$level/obj"
  else
    rm -f "$binary"
    timeout 1500 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      -j 3 --top-module "$top" -Mdir "$work/$level/obj" \
      "$root"/tb/models/*.v ${sources//,/ } "$checker" > "$work/$level/build.log" 2>&1 \
      || { grep -m 20 -E '%Error' "$work/$level/build.log"; fail "Verilator build of $top failed (log in $work/$level/build.log)"; }
  fi
  built=$(date +%s)

  # A run passes with BENCH PASS and neither a checker error nor BENCH FAIL on the way. A
  # checker error does not stop the run, so that the bench still compares every output. With
  # --vectors the runs take their cases from that folder, and their logs carry its name.
  case_args=()
  log_suffix=""
  if [ -n "$vectors" ]; then
    [ -d "$vectors" ] || fail "no vector folder $vectors"
    case_args=(+vectors="$vectors")
    log_suffix=_$(basename "$vectors")
  fi
  for run in $level_list; do
    log=$work/$level/run_$run$log_suffix.log
    (cd "$root" && timeout 300 "$binary" +test="$run" +period_ns=1.111 +verilator+error+limit+1000 "${case_args[@]}") \
      > "$log" 2>&1
    status=$?
    count=$((count + 1))
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -qE 'BENCH FAIL|%Error' "$log"; then
      failed=$((failed + 1))
      verdict="no bench verdict"
      grep -q '^BENCH PASS' "$log" && verdict="bench outputs pass"
      grep -q '^BENCH FAIL' "$log" && verdict="bench fails"
      echo "fail $level $run: $(grep -m 1 -E '%Error|BENCH FAIL' "$log") ($(grep -c '%Error' "$log") checker errors, $verdict)"
    else
      echo "pass $level $run"
    fi
  done
  finished=$(date +%s)
  echo "$level: build $((built - started)) s, simulation $((finished - built)) s"
done

[ "$failed" -eq 0 ] || fail "$failed of $count runs fail"
echo "PASS walker_done: $count runs pass"
