#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
check=liberty_views
source tests/timing/sta_inputs.sh

handoff=${HANDOFF:-build/handoff}
work=${WORK:-build/checks_sta/liberty_views}
report=${REPORT:-build/checks/liberty_views.rpt}
jobs=${JOBS:-2}

# ARCS
# An input's setup and hold to clk and a clock-to-output at each level. The
# partition's second output is a remote-read response bit on a long port
# wire, and the top's second one leaves u_column1.
column_arcs=${COLUMN_ARCS:-"setup xbar_rsp_in_data[0] hold xbar_rsp_in_data[0] output xbar_req_out_data[0] output xbar_rsp_out_data[0]"}
top_arcs=${TOP_ARCS:-"setup in_data[0] hold in_data[0] output out_data[0] output scan_out[2]"}

need_tools sta make timeout python3
for corner in slow fast; do
  need_files "$handoff/lu_column_$corner.lib" "$handoff/lu_column_$corner.spef" \
    "$handoff/dabola_lu_$corner.lib" "$handoff/dabola_lu_$corner.spef"
done
need_files "$handoff/lu_column.v" "$handoff/dabola_lu.v" "$handoff/dabola_lu_flat.v"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# SESSIONS
# Each level is timed as its view was written, on the hand-off's netlist and
# SPEF of the corner: the partition alone, and the top with the partition's
# view of that corner. The top is also timed flat, with every copy linked as
# its netlist, to show what the partition's view leaves out.
started=$SECONDS
cases=()
for corner in slow fast; do
  libs=$(corner_libs "$corner")
  [ -n "$libs" ] || fail "no Liberty for the $corner corner"
  for session_name in lu_column dabola_lu dabola_lu_flat; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session=$work/${session_name}_$corner
    design=${session_name%_flat}
    arcs=$top_arcs
    column_liberty=$handoff/lu_column_$corner.lib
    flat_netlist=
    case $session_name in
      lu_column) arcs=$column_arcs ;;
      dabola_lu_flat) column_liberty= ; flat_netlist=$handoff/dabola_lu_flat.v ;;
    esac
    CORNER_LIBS=$libs DESIGN=$design SDC=constraints/${design}_func.sdc SIGNOFF_ROLE=$corner ARCS=$arcs \
      COLUMN_LIBERTY=$column_liberty FLAT_NETLIST=$flat_netlist TOP_NETLIST=$handoff/dabola_lu.v \
      COLUMN_NETLIST=$handoff/lu_column.v TOP_SPEF=$handoff/dabola_lu_$corner.spef \
      COLUMN_SPEF=$handoff/lu_column_$corner.spef FIGURES=$session/figures.txt \
      run_session "$session" sta -no_splash -no_init -exit -threads 1 tests/views/liberty_arcs.tcl &
  done
  cases+=(--case lu_column "$corner" "$handoff/lu_column_$corner.lib" "$work/lu_column_$corner/figures.txt"
    "$handoff/lu_column_$corner.spef" -)
  cases+=(--case dabola_lu "$corner" "$handoff/dabola_lu_$corner.lib" "$work/dabola_lu_$corner/figures.txt"
    "$handoff/dabola_lu_$corner.spef" "$work/dabola_lu_flat_$corner/figures.txt")
done
wait

for session in "$work"/*_slow "$work"/*_fast; do
  if [ -f "$session/failed" ]; then
    fail "session $(basename "$session"): $(head -n 1 "$session/failed"), see $session/sta.log"
  fi
done

# COMPARISON
python3 tests/views/liberty_check.py "${cases[@]}" --report "$report"
status=$?
echo "Sessions and comparison took $((SECONDS - started)) s. Inputs: $handoff" >> "$report"
exit $status
