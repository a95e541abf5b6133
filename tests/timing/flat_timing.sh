#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
check=flat_timing

# NETLISTS
# The flat netlist of the hand-off, unless the caller names the top's and the
# partition's netlists or sets FLAT_NETLIST empty.
if [ -z "${FLAT_NETLIST+set}${TOP_NETLIST+set}${COLUMN_NETLIST+set}" ]; then
  FLAT_NETLIST=build/flow/dabola_lu/dabola_lu_flat.v
fi
FLAT_NETLIST=${FLAT_NETLIST:-}
export FLAT_NETLIST
source tests/timing/sta_inputs.sh

work=${WORK:-build/checks_sta/flat_timing}
report=${REPORT:-build/checks/flat_timing.rpt}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
jobs=${JOBS:-2}

need_tools sta make timeout
if [ -n "$FLAT_NETLIST" ]; then
  need_files "$FLAT_NETLIST"
  netlists=$FLAT_NETLIST
else
  need_files "$TOP_NETLIST" "$COLUMN_NETLIST"
  netlists="$TOP_NETLIST, $COLUMN_NETLIST"
fi
need_files "$TOP_SPEF" "$COLUMN_SPEF"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# SESSIONS
# One session for each mode and corner, two at a time with two threads each.
started=$SECONDS
for corner in $corners; do
  libs=$(corner_libs "$corner")
  [ -n "$libs" ] || fail "no Liberty for the $corner corner"
  for mode in $modes; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    CORNER_LIBS=$libs DESIGN=dabola_lu SDC=constraints/dabola_lu_$mode.sdc SESSION_DIR=$work/${mode}_$corner \
      run_session "$work/${mode}_$corner" sta -no_splash -no_init -exit -threads 2 tests/timing/flat_timing.tcl &
  done
done
wait

# REPORT
{
  echo "Flat timing of dabola_lu with every lu_column copy linked as its netlist, in ps."
  echo "Inputs: $netlists, $TOP_SPEF, $COLUMN_SPEF"
  echo
  printf "%-6s %-5s %-6s %9s %11s %8s %7s  %s\n" mode corner check WNS TNS failing seconds "worst path"
} > "$report"
failures=0
for corner in $corners; do
  for mode in $modes; do
    session=$work/${mode}_$corner
    if [ -f "$session/failed" ] || [ ! -s "$session/summary.txt" ]; then
      echo "FAIL $mode $corner: $(head -n 1 "$session/failed" 2>/dev/null || echo 'no summary'), see $session/sta.log" >> "$report"
      failures=$((failures + 1))
      continue
    fi
    while read -r kind wns tns failing from to; do
      printf "%-6s %-5s %-6s %9s %11s %8s %7s  %s -> %s\n" "$mode" "$corner" "$kind" "$wns" "$tns" "$failing" \
        "$(cat "$session/seconds")" "$from" "$to" >> "$report"
      if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
        failures=$((failures + 1))
      fi
    done < "$session/summary.txt"
  done
done
{
  echo
  for corner in $corners; do
    for mode in $modes; do
      for kind in setup hold; do
        if [ -s "$work/${mode}_$corner/${kind}_endpoints.rpt" ]; then
          echo "Worst $kind endpoints, $mode at $corner"
          grep -a -v "^$" "$work/${mode}_$corner/${kind}_endpoints.rpt" | head -n 14
          echo
        fi
      done
    done
  done
} >> "$report"

worst=$(awk '$3 == "setup" || $3 == "hold" { print $1, $2, $3, $4, "ps" }' "$report" | sort -k4 -g | head -n 1)
echo "Sessions took $((SECONDS - started)) s." >> "$report"
if [ $failures -ne 0 ]; then
  echo "FAIL flat_timing: $failures misses or failed sessions, worst ${worst:-not timed}; see $report"
  exit 1
fi
echo "PASS flat_timing: no negative slack, worst $worst; see $report"
