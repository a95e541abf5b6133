# ROUND
# A later hold round starts from the routed database of the round before.
set round 1
if {[info exists ::env(ECO_ROUND)]} { set round $::env(ECO_ROUND) }
set suffix [expr {$round > 1 ? "_$round" : ""}]
set stage_input [expr {$round > 1 ? "9_eco.odb" : "9_route.odb"}]
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
set ::clock_tree_built 1
read_flow_constraints
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPS
# eco.tcl picked them on the first round's extraction.
if {$round == 1} {
  set file [open $::env(RESULTS_DIR)/9_eco_swaps.txt]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    # The names keep their escapes, so the line is split on blanks and not
    # read as a Tcl list.
    lassign [regexp -all -inline {\S+} $line] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    if {[[$inst getMaster] getName] ne $from} { error "$name is [[$inst getMaster] getName], not $from" }
    set master [$db findMaster $to]
    if {$master eq "NULL"} { error "no master $to" }
    if {![$inst swapMaster $master]} { error "$name cannot take $to" }
    incr count
  }
  close $file
  puts "ECO: $count cells swapped"
}

# ROUTED PARASITICS
# The swaps keep every wire, so the extraction of eco.tcl still holds. Later
# rounds take that of eco_check.tcl. This session never extracts, since
# extraction drops the router's patches from the database.
set spef [expr {$round > 1 ? "9_eco.spef" : "9_route.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
flow_report 9_eco_hold_before$suffix

# SETUP AND HOLD REPAIR
# Routed clock leaves came out up to 24 ps later than their global-route
# estimate, past the flow's 10 ps hold margin. What the swaps of eco.tcl left
# is buffered here on the routed parasitics. The routed cells are locked, so
# that only new and resized cells are legalized, and only the nets that touch
# them are routed again. The top buffers only to ECO_HOLD_MARGIN: its own
# paths need no allowance for the flat analysis, and 1,070 buffers in the
# crossbar stations left a route that did not converge.
set hold_margin $::eco_hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
set placed [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [$inst getMaster]
}
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "ECO: setup WNS $setup ps, hold WNS $hold ps before repair"
set added {}
set resized {}
if {$setup < 0 || $hold < $hold_margin} {
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  # Setup misses that no threshold swap could close are sized or buffered.
  # Run 32's partition kept -3.0 ps on two factor SRAM reads to
  # xbar_rsp_out_data, whose SRAM output drove 27.6 fF to a gate placed far
  # from its pin.
  if {$setup < 0} {
    if {[catch {repair_timing -setup -setup_margin $::flow_setup_margin -skip_pin_swap -skip_gate_cloning \
        -max_buffer_percent 1 -verbose} message]} {
      puts "Warning: setup repair stopped: $message"
    }
    puts "ECO: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps after setup repair"
  }
  if {[sta::format_time [sta::worst_slack_cmd min] 1] < $hold_margin} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose} message]} {
      puts "Warning: hold repair stopped: $message"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      lappend resized $inst
      if {[dict get $placed $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
    }
  }

  # A new buffer that abutted a flop left the flop's D pin without an access
  # point (DRT-1231). With one free site beside each new buffer, the top still
  # stopped on two flop pins in a crossbar station full of them, so each new
  # buffer keeps two sites free on both sides.
  if {[llength $added]} {
    set names {}
    foreach inst $added { lappend names [$inst getName] }
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
  puts "ECO: [llength $added] new cells, [llength $resized] resized, [dict size $touched] nets routed again"
}
set out [open $reports/9_eco_hold$suffix.rpt w]
puts $out "setup WNS before $setup ps, hold WNS before $hold ps, new cells [llength $added], resized [llength $resized]"
foreach inst [concat $added $resized] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out

# eco_route.tcl routes the new and resized cells' nets.
write_db $::env(RESULTS_DIR)/9_eco_placed.odb
