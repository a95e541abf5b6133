source [file join [file dirname [info script]] load_design.tcl]

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SDC's port budgets have propagated the clocks already. Setting them
# again would throw away the whole timing graph, which takes minutes here.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# SLACK
set out $::env(SESSION_DIR)
set summary [open $out/summary.txt w]
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no constrained $check path"
  }
  set from [get_full_name [[[$worst path] start_path] pin]]
  set to [get_full_name [$worst pin]]
  puts $summary [format "%s %.1f %.1f %d %s %s" $check $wns $tns $failing $from $to]

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
    > $out/${check}_endpoints.rpt
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/${check}_paths.rpt
}
close $summary
