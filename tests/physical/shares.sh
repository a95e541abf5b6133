#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/checks_sta/physical_shares}
report=${REPORT:-build/checks/physical_shares.rpt}
column_database=${COLUMN_DATABASE:-build/flow/lu_column/6_final.odb}
top_database=${TOP_DATABASE:-build/flow/dabola_lu/6_final.odb}

fail() {
  echo "FAIL physical_shares: $*"
  exit 1
}

command -v openroad > /dev/null || fail "missing tool openroad"
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# CENSUS
for level in lu_column dabola_lu; do
  database=$column_database
  [ $level = dabola_lu ] && database=$top_database
  [ -s "$database" ] || fail "missing $database"
  DATABASE=$database SHARES=$work/$level.txt \
    openroad -no_splash -no_init -exit -threads 1 tests/physical/shares.tcl > "$work/$level.log" 2>&1 \
    || fail "cannot read $database, see $work/$level.log"
done

python3 tests/physical/shares.py --level lu_column "$work/lu_column.txt" --level dabola_lu "$work/dabola_lu.txt" \
  --report "$report"
