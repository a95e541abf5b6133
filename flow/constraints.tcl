# FLOW CONSTRAINTS
# The stages from the clock tree on read the level's func SDC with two
# changes that hold in the flow only:
# - The scan enable is left free, so that the shift paths (QN to SI, scan
#   ports) get hold repair on the same tree. Sign-off times them in shift mode.
# - Its transitions get no setup check at the core period here, since shift
#   mode times them at the shift clock.
# Once the tree is built the SDC is read again, so that the port budgets count
# from the tree's mean arrival ('clock_tree_built').
#
# The session holds both corners, and the partition SDC's minimum port delay
# has one value for both. The flow takes the FF figure (40 ps), since hold
# binds at FF. With the SS figure (75 ps) at FF too, the strip inputs got up to
# ten hold buffers (400 ps at SS) and missed setup by 48 ps after routing.
proc read_flow_constraints {} {
  set ::env(SIGNOFF_ROLE) fast
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # The partition's ring inputs are repaired to the TT boundary figure
  # (60 ps) at FF as well. Repaired to the FF figure, one ring input missed
  # TT hold by 0.8 ps in sign-off, and the ring's 5 ns budget has room for
  # the extra buffers.
  set ring_inputs [get_ports -quiet {ring_rst_n ring_scan_in ring_in_valid ring_in_data[*]}]
  if {$::env(DESIGN_NAME) eq "lu_column" && [llength $ring_inputs]} {
    set_input_delay {*}[at_mean_arrival ring_clk] -min -60 $ring_inputs
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# SLACK MARGINS
# Hold keeps 10 ps after routing for the flat analysis across the hierarchy,
# which reads a block's inner hold a few ps worse than the block alone. The
# partition's repair before routing keeps 15 ps: its routed hold came out 4.4
# to 4.9 ps under the global-route figure in two layouts, and hold buffers
# added after routing cost it a second detailed route of every net.
set ::flow_setup_margin 5
set ::eco_hold_margin 10
set ::flow_hold_margin 10
if {$::env(DESIGN_NAME) eq "lu_column"} { set ::flow_hold_margin 15 }

# Hold repair may add buffers up to 40% of the instance count. On the top's
# first tree it reached the default 20% (RSZ-0060) with misses left, so a stop
# there is reported and the stage goes on, leaving the misses in its report.
proc flow_repair_timing {} {
  repair_timing -setup -setup_margin $::flow_setup_margin -repair_tns 100 -verbose
  if {[catch {repair_timing -hold -hold_margin $::flow_hold_margin -max_buffer_percent 40 -verbose} message]} {
    puts "Warning: hold repair stopped: $message"
  }
}

proc flow_report {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_clock_skew.rpt
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  set line "$stage: setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps"
  puts $line
  set out [open $reports/${stage}_summary.rpt w]
  puts $out $line
  close $out
}
