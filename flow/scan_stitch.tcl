set stage_input 5_global_place.odb
source $::env(PROJECT_ROOT)/flow/open.tcl

# SCAN STITCHING BY LOCATION
# Each chain is a list of segments. A segment takes the net that drives its
# sink pin today, runs it through a share of one clock domain's scan flops in
# placed order, and drives the sink from the last flop's QN. The level's file
# flow/LEVEL/scan_chains.tcl names the domains, the segments' sinks and the
# slab that each segment takes.
#
# The flops of a domain are cut by x into as many slabs of equal count as the
# domain has segments. Inside a slab the order is greedy nearest neighbour,
# starting next to the segment's source. A segment never ends on the first
# stage of a two-flop synchronizer (an instance named */u_sync_*/meta*).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/scan_procs.tcl

# chains: {domain {segment ...}}, with segment = {name source_net sink_iterm}.
# The level's file sets it with the helpers above.
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/scan_chains.tcl

# FLOPS BY DOMAIN
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domain_flops $root $inst
}

set report [open $::env(REPORTS_DIR)/5_scan_chains.rpt w]
dict for {domain segments} $chains {
  if {![dict exists $domain_flops $domain]} { error "no scan flop is clocked from $domain" }
  set flops [dict get $domain_flops $domain]
  set by_x {}
  foreach inst $flops { lappend by_x [list [lindex [inst_xy $inst] 0] $inst] }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $segments]
  set total [llength $by_x]
  for {set slab 0} {$slab < $count} {incr slab} {
    lassign [lindex $segments $slab] name source sink
    set first [expr {$slab * $total / $count}]
    set last [expr {($slab + 1) * $total / $count - 1}]
    set members {}
    foreach pair [lrange $by_x $first $last] { lappend members [lindex $pair 1] }
    lassign [net_source_xy $source] x y
    set order [nearest_order $members $x $y]
    set order [end_off_first_stage $order]
    if {[is_first_stage [lindex $order end]]} { error "segment $name ends on a synchronizer's first stage" }

    # Stitch: source -> SI ... QN -> SI ... QN -> sink.
    set net $source
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]"]
        $qn connect $net
      }
    }
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    # A tie cell that drove the sink and now drives nothing goes.
    if {$old ne "NULL" && $old ne $source} {
      set loads 0
      set tie ""
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
      }
      if {!$loads && ![llength [$old getBTerms]]} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
      }
    }
    puts $report "$domain $name [llength $order] flops: first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report

# CHECK
# Every scan input is now driven by something other than its own flop.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still shifts its own output"
  }
}
puts [exec cat $::env(REPORTS_DIR)/5_scan_chains.rpt]

# With the chains closed every endpoint is constrained, on both levels.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $::env(REPORTS_DIR)/5_stitch_check_setup.rpt
if {[string trim [exec cat $::env(REPORTS_DIR)/5_stitch_check_setup.rpt]] ne ""} {
  error "check_setup found problems, see $::env(REPORTS_DIR)/5_stitch_check_setup.rpt"
}

estimate_parasitics -placement
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_stitch.odb
