# ONE CORNER
# Each Liberty view is written in a session that holds only its own corner, so
# that the fast view does not take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The view is written without the driving cell on the inputs, which
# write_timing_model would otherwise count into every arc.
set timing_view 1
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
if {$::env(VIEW_SOURCE) eq "6_final"} {
  # The SPEF is read ahead of the SDC, whose port budgets measure the tree,
  # and again after it, so that the SDC's loads are timed with the wires.
  set clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
