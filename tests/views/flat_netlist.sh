#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
check=flat_netlist_views
source tests/timing/sta_inputs.sh

handoff=${HANDOFF:-build/handoff}
netlist=${HANDOFF_NETLIST:-$handoff/dabola_lu_flat.v}
work=${WORK:-build/checks_sta/flat_netlist_views}
report=${REPORT:-build/checks/flat_netlist_views.rpt}
export JOBS=${JOBS:-1}

need_tools python3
need_files "$netlist" "$TOP_NETLIST" "$COLUMN_NETLIST"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# RUNS
# The flat timing check on the top's and the partition's netlists, then on the
# hand-off's one file. Only their figures are compared here, so a run that
# reports negative slack does not stop the check.
started=$SECONDS
FLAT_NETLIST= WORK=$work/two REPORT=$work/two.rpt tests/timing/flat_timing.sh > "$work/two.log"
FLAT_NETLIST=$netlist WORK=$work/one REPORT=$work/one.rpt tests/timing/flat_timing.sh > "$work/one.log"

# COMPARISON
python3 tests/views/flat_compare.py --reference "$work/two.rpt" --flat "$work/one.rpt" --report "$report"
status=$?
echo "Both runs took $((SECONDS - started)) s. Flat netlist: $netlist" >> "$report"
exit $status
