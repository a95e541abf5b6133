set stage_input 8_grt.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
set ::clock_tree_built 1
read_flow_constraints
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
set route_args [list -output_drc $reports/9_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round puts diodes on the nets that still break the rule and routes
# again, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/9_antennas.rpt

# The stage stops on an unrouted net. Violations left by the router are
# counted here; sign-off's own deck judges the GDS.
if {![design_is_routed]} { error "design has unrouted nets" }
set violations 0
if {[file exists $reports/9_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/9_route_drc.rpt]]
}
puts "Detailed route: $violations violations left"
set out [open $reports/9_route_summary.rpt w]
puts $out "violations $violations"
close $out

write_db $::env(RESULTS_DIR)/9_route.odb
