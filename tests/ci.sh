#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.result.new build/ci/*.log

# JOBS
# Each job runs its steps in order and stops at the first failure. A job can
# wait for others first: "after" for jobs whose results it reads, so that it
# fails without running when one of them failed, and "behind" for a job whose
# cores it takes over, whatever its result.
job() {
  local name=$1
  shift
  local mode=""
  local waits=()
  if [ "$1" = after ] || [ "$1" = behind ]; then
    mode=$1
    shift
    while [ "$1" != -- ]; do
      waits+=("$1")
      shift
    done
    shift
  fi
  local log=build/ci/$name.log
  local status=passed
  for other in "${waits[@]}"; do
    while [ ! -f "build/ci/$other.result" ]; do
      sleep 5
    done
    local other_status
    read -r other_status _ < "build/ci/$other.result"
    if [ "$mode" = after ] && [ "$other_status" != passed ]; then
      echo "=== $name: not run, because $other $other_status" >> "$log"
      status=failed
    fi
  done
  local begin=$SECONDS
  if [ "$status" = passed ]; then
    for step in "$@"; do
      echo "=== $name: $step" >> "$log"
      if ! bash -c "$step" >> "$log" 2>&1; then
        status=failed
        break
      fi
    done
  fi
  # The result file appears whole, since other jobs poll for it.
  echo "$status $((SECONDS - begin)) $begin" > "build/ci/$name.result.new"
  mv "build/ci/$name.result.new" "build/ci/$name.result"
}

jobs=(function-dabola_lu flow synth-dabola_lu checks random-start function-lu_column scan early-lu_column early-dabola_lu)
for name in "${jobs[@]}"; do
  : > "build/ci/$name.log"
done

# CORES
# The machine has 15 cores. The top's mutants decide the wall time, so they
# start first and take ten. The partition's flow gets four, of which global
# placement keeps about one and a half busy. The checks and then the
# partition's function share the last three.
job function-dabola_lu \
  "signoff run signoff/dabola_lu.toml --only lock,design,bench,mutants -j 10 --out build/signoff/ci.dabola_lu" &
job flow \
  "make place-lu_column FLOW_THREADS=4" \
  "make check-lu_column" &
job synth-dabola_lu \
  "make synth-dabola_lu" &
job checks \
  "make check-vectors" \
  "make check-remote-latency" \
  "make check-xcheck" \
  "make check-partition-mean" \
  "make check-throughput-report" \
  "signoff run signoff/dabola_lu.toml --only coverage -j 3 --out build/signoff/ci.dabola_lu.coverage" &
job function-lu_column behind checks -- \
  "signoff run signoff/lu_column.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci.lu_column" &

# AFTER PLACEMENT
# Only one make at a time may walk the partition's stages, because each one
# rewrites their input hashes, so the views are the only target here that
# does. The scan check and the early runs read the placed database directly.
job scan after flow -- \
  "make check-scan LEVEL=lu_column SCAN_STAGE=6_detail_place" &
job early-lu_column after flow -- \
  "signoff run signoff/lu_column.toml --early build/flow/lu_column/6_detail_place.odb -j 2 --out build/signoff/ci.lu_column.early" &
job early-dabola_lu after flow synth-dabola_lu -- \
  "make views-lu_column VIEW_SOURCE=6_detail_place FLOW_THREADS=4" \
  "signoff run signoff/dabola_lu.toml --early build/flow/dabola_lu/1_2_yosys.v -j 2 --out build/signoff/ci.dabola_lu.early" &
job random-start \
  "make check-random-start" \
  "make check-pair-ready" \
  "make check-top-checks" \
  "make check-slot-row" \
  "make check-walker-done" \
  "make check-walker-done-v11" \
  "make check-walker-done-fails" \
  "make check-mixed-frames" \
  "make check-mixed-frames-fails" \
  "make check-vector-mutants" \
  "make check-need-fails" \
  "make check-indep-fails" \
  "make check-order-fails" &
wait

passed=0
failed=0
for name in "${jobs[@]}"; do
  status=failed
  seconds=0
  begin=0
  if [ -f "build/ci/$name.result" ]; then
    read -r status seconds begin < "build/ci/$name.result"
  fi
  echo "=== $name $status in $seconds s, from $begin s"
  tail -n 25 "build/ci/$name.log"
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed in $SECONDS s"
test "$failed" -eq 0
