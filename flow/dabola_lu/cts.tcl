set stage_input 6_detail_place.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# PARTITION INSERTION
# The partition's mean register arrival at SS from its clock pin, written by
# its final stage. The top's own registers are delayed by the same amount
# behind the taps, so that both sides of every strip port see one clock.
set insertion [dict create]
set file [open [file join $::env(RESULTS_DIR) .. lu_column clock_insertion.txt]]
foreach {clock ps} [read $file] { dict set insertion $clock $ps }
close $file
foreach clock {clk ring_clk} {
  if {![dict exists $insertion $clock]} { error "no partition insertion for $clock" }
}

# TAPS OFF THE PORT NETS
# The partitions' clock pins are the taps of an H-tree of our own. They are
# taken off the port nets before the stock builder makes the registers' trees.
set taps [dict create]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend taps $clock $iterm
      $iterm disconnect
    }
  }
  if {[llength [dict get $taps $clock]] != 8} { error "$clock reaches [llength [dict get $taps $clock]] partitions, not 8" }
}

# REGISTER TREES
# Clock nets are routed on M6 and M7 at the top (MIN_CLK_ROUTING_LAYER), whose
# resistance is about 60% of M5's, and are estimated on M6.
# The stock builder makes the trees of the top's registers and clock gates.
# Their roots are then fed from the H-tree's root through a delay line.
# The trees get no non-default rule. With the builder's double spacing on
# their root nets (1,431 clock nets, 128 of them behind the response slots'
# clock gates in the strip's middle), global routing dropped the rule net by
# net, five iterations each, and had not finished after 30 minutes.
set_wire_rc -clock -layer M6
clock_tree_synthesis -sink_clustering_enable -apply_ndr none \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

set roots [dict create]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    dict lappend roots $clock $iterm
    $iterm disconnect
    puts "$clock register tree root: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
  }
}

# H-TREE
# Buffers stand at computed places: the trunk runs along the strip's centre
# line from the west clock pin to the centre of the eight taps, and each node
# sits at the centre of the taps below it. A segment longer than 100 um gets
# repeaters at equal spacing, so that every tap sees the same wire and cells.
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set repeat_um 100.0
set tree_cells [dict create]

proc place_cell {clock name master x y} {
  global block tree_cells
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict lappend tree_cells $clock $inst
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Repeaters from a driven net at (x0, y0) towards (x1, y1), x first: the net
# that arrives there.
proc run_wire {clock name net x0 y0 x1 y1} {
  global tree_master repeat_um dbu
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $repeat_um)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1) * $dbu}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set inst [place_cell $clock ${name}_repeater_$i $tree_master $x $y]
    [$inst findITerm A] connect $net
    set net [new_net ${name}_repeater_${i}_net]
    [$inst findITerm Y] connect $net
  }
  return $net
}

# One node over a list of {iterm x y}: its buffer at their centre, split in
# two along the wider spread.
proc build_node {clock name pins net x0 y0} {
  global tree_master
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x y
    set net [run_wire $clock $name $net $x0 $y0 $x $y]
    $iterm connect $net
    return
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set x [expr {($x_low + $x_high) / 2}]
  set y [expr {($y_low + $y_high) / 2}]
  set net [run_wire $clock $name $net $x0 $y0 $x $y]
  set inst [place_cell $clock $name $tree_master $x $y]
  [$inst findITerm A] connect $net
  set out [new_net ${name}_net]
  [$inst findITerm Y] connect $out
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  build_node $clock ${name}_0 [lrange $sorted 0 $half-1] $out $x $y
  build_node $clock ${name}_1 [lrange $sorted $half end] $out $x $y
  return $out
}

set root_nets [dict create]
set root_places [dict create]
foreach clock {clk ring_clk} {
  set pins {}
  foreach iterm [dict get $taps $clock] {
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm $x $y]
  }
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set root_nets $clock [build_node $clock ${clock}_htree $pins [$port getNet] $port_x $port_y]

  # The register trees' roots move beside the H-tree's root, where their
  # delay line starts. A root that starts the builder's own chain of delay
  # buffers takes the whole chain along, since left behind near the clock pin
  # the chain would add a 450 um wire to its branch alone.
  set node [[$block findInst ${clock}_htree] getBBox]
  foreach iterm [dict get $roots $clock] {
    set inst [$iterm getInst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [$node xMin] [$node yMin]
      set loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} { lappend loads [$load getInst] }
      }
      if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} break
      set inst [lindex $loads 0]
    }
  }
}

# DELAY LINES
# Each register tree hangs on its H-tree root through a line of buffers whose
# length is set so that the registers' mean arrival at SS is the taps' mean
# plus the partition's insertion. The line is rebuilt until it is within one
# buffer of the target.
set line_master [$db findMaster BUFx2_ASAP7_75t_R]
set lines [dict create]

proc build_line {clock count} {
  global block line_master lines roots root_nets
  if {[dict exists $lines $clock]} {
    set nets {}
    foreach inst [dict get $lines $clock] {
      lappend nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    foreach iterm [dict get $roots $clock] { $iterm disconnect }
  }
  set root [dict get $root_nets $clock]
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set box [$driver getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set net $root
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $line_master ${clock}_line_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [new_net ${clock}_line_${i}_net]
    [$inst findITerm Y] connect $net
    lappend cells $inst
  }
  foreach iterm [dict get $roots $clock] { $iterm connect $net }
  dict set lines $clock $cells
}

# The latest arrival at a tap is the slow corner's with the late derate of
# 5%. Dividing it out gives the midpoint of early and late at SS, which is
# what mean_clock_arrival gives for the registers.
proc tap_arrivals {clock} {
  global taps
  set times {}
  foreach iterm [dict get $taps $clock] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend times [expr {[get_property $pin arrival_max_rise] / 1.05}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  set count 0
  set step 15.0
  for {set round 0} {$round < 6} {incr round} {
    build_line $clock $count
    estimate_parasitics -placement
    set tap [mean [tap_arrivals $clock]]
    set registers [mean_clock_arrival $clock slow]
    set error [expr {$tap + [dict get $insertion $clock] - $registers}]
    puts [format "%s line of %d: taps %.1f ps, registers %.1f ps, %.1f ps short of the target" \
      $clock $count $tap $registers $error]
    if {$round > 0 && $count != $last_count} {
      set measured [expr {($registers - $last_registers) / ($count - $last_count)}]
      if {$measured > 2.0} { set step $measured }
    }
    set last_count $count
    set last_registers $registers
    set change [expr {int(round($error / $step))}]
    if {$change == 0 || ($count == 0 && $change < 0)} break
    set next [expr {min(60, max(0, $count + $change))}]
    if {$next == $count} break
    set count $next
  }
}

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
set out [open $reports/7_htree.rpt w]
foreach clock {clk ring_clk} {
  set times [tap_arrivals $clock]
  set tap [mean $times]
  set registers [mean_clock_arrival $clock slow]
  puts $out [format "%s: %d tree cells, %d line buffers, taps %.1f to %.1f ps, registers %.1f ps, partition %.1f ps, offset %.1f ps" \
    $clock [llength [dict get $tree_cells $clock]] [llength [dict get $lines $clock]] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers \
    [dict get $insertion $clock] [expr {$registers - $tap - [dict get $insertion $clock]}]]
}
close $out
puts [exec cat $reports/7_htree.rpt]

# SCAN ORDER
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# TIMING REPAIR ON THE TREE
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
flow_report 7_cts_before_repair
flow_repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
flow_report 7_cts

global_connect
write_db $::env(RESULTS_DIR)/7_cts.odb
