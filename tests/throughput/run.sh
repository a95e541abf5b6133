#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/checks/throughput
vectors=""
while [ $# -gt 0 ]; do
  case "$1" in
    --vectors) vectors=$(realpath "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *) echo "usage: $0 [--vectors DIR] [--work DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL throughput: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
mkdir -p "$work"

# VECTORS
# The networks of the reference class and ten substation networks in one stream,
# written from the model.
if [ -z "$vectors" ]; then
  vectors=$work/vectors
  rm -rf "$vectors"
  python3 "$root/model/vectors.py" --network-class --out "$vectors" --workers 4 > "$work/vectors.log" 2>&1 \
    || { tail -n 5 "$work/vectors.log"; fail "the class vectors were not written (log in $work/vectors.log)"; }
fi
[ -f "$vectors/network_class_in.hex" ] || fail "no network_class vectors in $vectors"

# BENCH
# The top bench as sign-off runs it, with the class case in place of the workload.
sources=$(python3 - "$root" <<'PYTHON'
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
files = design["files"] + [f for f in design["bench"]["files"] if f not in design["files"]]
print(" ".join(f"{root}/{f}" for f in files))
PYTHON
) || fail "cannot read design.json"
timeout 1500 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -j 4 --top-module dabola_lu_tb -Mdir "$work/obj" "$root"/tb/models/*.v $sources > "$work/build.log" 2>&1 \
  || { grep -m 20 -E '%Error' "$work/build.log"; fail "Verilator build of the top bench failed (log in $work/build.log)"; }
log=$work/network_class.log
(cd "$root" && timeout 900 "$work/obj/Vdabola_lu_tb" +test=network_class +vectors="$vectors" +period_ns=1.111) \
  > "$log" 2>&1
status=$?

# VERDICT
# The bench holds the worst figures to their targets at stream rate and fails
# the run when one is missed. Each network's figures are listed as well.
python3 "$root/tests/throughput/report.py" "$log" "$vectors" > "$work/class.rpt" || { cat "$work/class.rpt"; fail "no figures in $log"; }
cat "$work/class.rpt"
[ $status -eq 0 ] || fail "the bench ended with status $status (log in $log)"
grep -q '^BENCH PASS' "$log" || fail "$(grep -m 1 'BENCH FAIL\|over its target\|%Error' "$log" || echo "no bench verdict") (log in $log)"
echo "PASS throughput: every network of the case meets both targets"
