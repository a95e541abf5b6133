# ONE CORNER
# Each Liberty view is written in a session that holds only its own corner, so
# that the fast view does not take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_detail_place.odb

# The view is written without the driving cell on the inputs, which
# write_timing_model would otherwise count into every arc.
set timing_view 1
read_sdc $::env(PROJECT_ROOT)/constraints/lu_column_func.sdc
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

write_timing_model -library_name lu_column_$corner -cell_name lu_column \
  $::env(RESULTS_DIR)/lu_column_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lu_column.lef
}
