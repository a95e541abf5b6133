#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "build/ci/$name.log"
}

# MODEL AND VECTORS
run vectors make check-vectors

# FUNCTION
run function-lu_column signoff run signoff/lu_column.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci.lu_column
run function-dabola_lu signoff run signoff/dabola_lu.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci.dabola_lu

# OWN CHECKS
run remote-latency make check-remote-latency
run xcheck make check-xcheck

# FLOW THROUGH PLACEMENT
run place-lu_column make place-lu_column
run floorplan-lu_column make check-lu_column
run synth-dabola_lu make synth-dabola_lu

# CONSTRAINTS BEFORE ROUTING
run early-lu_column signoff run signoff/lu_column.toml --early build/flow/lu_column/6_detail_place.odb -j 4 --out build/signoff/ci.lu_column.early
run early-dabola_lu signoff run signoff/dabola_lu.toml --early build/flow/dabola_lu/1_2_yosys.v -j 4 --out build/signoff/ci.dabola_lu.early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
