#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
limit=9
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    *) echo "usage: $0 [--patch FILE]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL remote_latency: $*"
  exit 1
}

# SOURCES
# A patch is applied to a copy of the RTL, never to the work tree.
work=$root/build/checks/remote_latency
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

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# VECTORS
export PYTHONDONTWRITEBYTECODE=1
python3 "$root/tests/remote_latency/chain.py" --out "$work/data" || fail "vector generator failed"

# BUILD
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list"
started=$(date +%s)
(cd "$source_root" && timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module remote_latency_tb -Mdir "$work/obj" $files tb/models/*.v \
  "$root/tests/remote_latency/remote_latency_tb.sv") > "$work/build.log" 2>&1 \
  || { grep -m 20 -E '%Error' "$work/build.log"; fail "Verilator build failed (log in $work/build.log)"; }
built=$(date +%s)

# RUN
timeout 300 "$work/obj/Vremote_latency_tb" +data="$work/data" > "$work/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^(ERROR|pair|remote_reads|refactorization)' "$work/run.log"
[ $status -eq 0 ] || fail "simulation exit status $status (log in $work/run.log)"

errors=$(sed -n 's/^remote_latency errors \([0-9][0-9]*\)$/\1/p' "$work/run.log")
cycles=$(sed -n 's/^remote_read_cycles \([0-9][0-9]*\)$/\1/p' "$work/run.log")
echo "build $((built - started)) s, simulation $((finished - built)) s"
[ -n "$errors" ] || fail "simulation did not finish (log in $work/run.log)"
[ "$errors" -eq 0 ] || fail "$errors testbench errors (log in $work/run.log)"
[ -n "$cycles" ] || fail "no remote read measured"
echo "remote_read_cycles $cycles"
[ "$cycles" -le "$limit" ] || fail "worst remote read takes $cycles cycles, limit $limit"
echo "PASS remote_latency: worst remote read $cycles cycles, limit $limit"
