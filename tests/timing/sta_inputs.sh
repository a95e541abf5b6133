# FINAL FILES
TOP_NETLIST=${TOP_NETLIST:-build/flow/dabola_lu/6_final.v}
TOP_SPEF=${TOP_SPEF:-build/flow/dabola_lu/6_final.spef}
COLUMN_NETLIST=${COLUMN_NETLIST:-build/flow/lu_column/6_final.v}
COLUMN_SPEF=${COLUMN_SPEF:-build/flow/lu_column/6_final.spef}
export TOP_NETLIST TOP_SPEF COLUMN_NETLIST COLUMN_SPEF

fail() {
  echo "FAIL $check: $*"
  exit 1
}

need_files() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing $file"
  done
}

need_tools() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
}

# CORNER LIBRARIES
# The cell and SRAM Liberty of each corner, as the flow's platform settings
# give them for the partition, which has no hardened block of its own.
corner_libs() {
  local variable
  variable=$(echo "$1" | tr a-z A-Z)_LIB_FILES
  MAKEFLAGS= make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/lu_column/config.mk" PROJECT_ROOT="$PWD" FLOW_BUILD="$PWD/build/flow" \
    "print-$variable" | sed -n "s/^$variable: //p"
}

# One timer session. Any warning or error in its log fails it, so that an
# input that was read only in part never passes.
run_session() {
  local directory=$1
  shift
  mkdir -p "$directory"
  local started=$SECONDS
  timeout "${SESSION_TIMEOUT:-3600}" "$@" > "$directory/sta.log" 2>&1
  local status=$?
  echo "$((SECONDS - started))" > "$directory/seconds"
  if [ $status -ne 0 ]; then
    { grep -a -m 1 "^Error" "$directory/sta.log" || echo "exit status $status"; } > "$directory/failed"
  elif grep -a -q -E "^(Warning|Error)" "$directory/sta.log"; then
    grep -a -E "^(Warning|Error)" "$directory/sta.log" | head -n 5 > "$directory/failed"
  else
    rm -f "$directory/failed"
  fi
}
