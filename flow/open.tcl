# LIBRARIES
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(RESULTS_DIR)/$stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(RESULTS_DIR)/$stage_input
  source $::env(FASTROUTE_TCL)
}

# CONSTRAINTS
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
