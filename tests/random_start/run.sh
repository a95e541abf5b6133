#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=""
asked=""
while [ $# -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --run) asked="$asked $2"; shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--run NAME]..."; exit 2 ;;
  esac
done

fail() {
  echo "FAIL random_start: $*"
  exit 1
}

# SOURCES
# A patch is applied to a copy of the RTL, never to the work tree.
work=$root/build/checks/random_start
source_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  command -v patch > /dev/null || fail "missing tool patch"
  work=$work/$(basename "$patch_file" .patch)
  source_root=$work/source
  rm -rf "$source_root"
  mkdir -p "$source_root/tb" "$source_root/designs"
  cp -r "$root/rtl" "$source_root/"
  cp "$root/designs/lu_column.json" "$source_root/designs/"
  cp -r "$root/tb/models" "$source_root/tb/"
  patch -s -p1 -d "$source_root" < "$patch_file" || fail "patch $(basename "$patch_file") does not apply"
  echo "patched copy with $(basename "$patch_file")"
fi
mkdir -p "$work"

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# RUNS
# The partition bench's runs as sign-off lists them, or those of them asked for.
runs=$(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [b for b in config.get("extra_bench", []) if b["top"] == "lu_column_tb"]
print(" ".join(arg.removeprefix("+test=") for b in benches for arg in b["plusargs"]))
' "$root/signoff/lu_column.toml") || fail "cannot read the partition runs"
[ -n "$runs" ] || fail "no partition run in signoff/lu_column.toml"
if [ -n "$asked" ]; then
  for run in $asked; do
    [[ " $runs " == *" $run "* ]] || fail "$run is not a partition run of signoff/lu_column.toml"
  done
  runs=$asked
fi

# BUILD
# Verilator gives every register and memory an initial value that +verilator+rand+reset
# chooses at run time: 2 draws them from the seed, 1 sets every bit.
files=$(cd "$source_root" && python3 -c 'import json; print(" ".join(json.load(open("designs/lu_column.json"))["files"]))') \
  || fail "cannot read the file list"
started=$(date +%s)
(cd "$source_root" && timeout 900 verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --top-module lu_column_tb -Mdir "$work/obj" $files tb/models/*.v "$root/tb/lu_column_tb.sv") \
  > "$work/build.log" 2>&1 \
  || { grep -m 20 -E '%Error' "$work/build.log"; fail "Verilator build failed (log in $work/build.log)"; }
built=$(date +%s)

# Each run from three random starts and from all ones
failed=0
count=0
for start in "2 1" "2 2" "2 3" "1 1"; do
  set -- $start
  for run in $runs; do
    log=$work/run_${run}_$1_$2.log
    (cd "$root" && timeout 120 "$work/obj/Vlu_column_tb" +test="$run" +verilator+rand+reset+$1 +verilator+seed+$2 \
      +period_ns=1.111) > "$log" 2>&1
    status=$?
    count=$((count + 1))
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      failed=$((failed + 1))
      echo "fail $run, start $1 seed $2: $(grep -m 1 -B 1 'BENCH FAIL' "$log" | head -n 1)"
    fi
  done
done
finished=$(date +%s)
echo "build $((built - started)) s, simulation $((finished - built)) s"
[ "$failed" -eq 0 ] || fail "$failed of $count runs fail from a random or all-ones start"
echo "PASS random_start: $count runs pass from three random starts and from all ones"
