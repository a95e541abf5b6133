#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
check=clock_budget
source tests/timing/sta_inputs.sh

work=${WORK:-build/checks_sta/clock_budget}
report=${REPORT:-build/checks/clock_budget.rpt}
jobs=${JOBS:-2}

need_tools sta make timeout python3
need_files "$TOP_NETLIST" "$TOP_SPEF" "$COLUMN_NETLIST" "$COLUMN_SPEF"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# SESSIONS
# The flat design and the partition alone, each at SS and FF, in func mode.
started=$SECONDS
for corner in slow fast; do
  libs=$(corner_libs "$corner")
  [ -n "$libs" ] || fail "no Liberty for the $corner corner"
  for design in dabola_lu lu_column; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session=$work/${design}_$corner
    CORNER_LIBS=$libs DESIGN=$design SDC=constraints/${design}_func.sdc ARRIVALS=$session/arrivals.txt \
      SIGNOFF_ROLE=$corner run_session "$session" sta -no_splash -no_init -exit -threads 2 tests/timing/clock_arrivals.tcl &
  done
done
wait

for session in "$work"/*_slow "$work"/*_fast; do
  if [ -f "$session/failed" ]; then
    fail "session $(basename "$session"): $(head -n 1 "$session/failed"), see $session/sta.log"
  fi
done

# BUDGET
python3 tests/timing/clock_budget.py \
  --flat-slow "$work/dabola_lu_slow/arrivals.txt" --flat-fast "$work/dabola_lu_fast/arrivals.txt" \
  --column-slow "$work/lu_column_slow/arrivals.txt" --column-fast "$work/lu_column_fast/arrivals.txt" \
  --report "$report"
status=$?
echo "Sessions and budget took $((SECONDS - started)) s. Inputs: $TOP_NETLIST, $COLUMN_NETLIST, $TOP_SPEF, $COLUMN_SPEF" >> "$report"
exit $status
