set stage_input 4_pdn.odb
source $::env(PROJECT_ROOT)/flow/open.tcl

# PORT BUFFERS
# A buffer beside every data port keeps the port's load and drive local, which
# is what the partition's Liberty view and the top's budgets assume.
buffer_ports

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
estimate_parasitics -placement
report_worst_slack -max
global_connect

# CHECKS
# The stage fails on an unconstrained endpoint, a clock problem, a supply pin
# on no net or a grid that falls apart. Cells are not on rows yet, so their
# rail contacts are checked after detailed placement. FLOW_SETUP_WARN=1 on
# make's command line lets a level with known gaps (unstitched scan outputs)
# go on to placement with a warning.
set reports $::env(REPORTS_DIR)
file mkdir $reports
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/5_check_setup.rpt
set report [open $reports/5_check_setup.rpt]
set problems [string trim [read $report]]
close $report
if {$problems ne ""} {
  if {[info exists ::env(FLOW_SETUP_WARN)] && $::env(FLOW_SETUP_WARN)} {
    puts "Warning: check_setup found problems, see $reports/5_check_setup.rpt"
  } else {
    error "check_setup found problems, see $reports/5_check_setup.rpt"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULTS_DIR)/5_global_place.odb
