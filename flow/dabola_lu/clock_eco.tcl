# CLOCK ECO ON THE ROUTED TOP
# The tree stage tunes each group's delay line on a global-route estimate, in
# steps of one BUFx2 (about 17 ps at SS), and leaves the clock gates as
# synthesis gave them (ICGx1 in RVT). Routed and extracted, run 30's top
# registers came up to 29.1 ps (clk) after and 26.5 ps (ring_clk) before the
# partitions' mean, against the plan's window of 20 ps:
# - 1,213 of the 1,265 late clk registers sit behind clock gates of the third
#   column, whose group came 17 ps late, and the rest in the ungated group of
#   the second column, whose line is 10 ps too long;
# - the 61 ring registers hang on a line that is 21 ps too short.
# This stage retunes both on the routed wires' own extraction:
# - a register group's line loses a buffer where its middle is late by more
#   than 2 ps, and its buffers then go from SLVT to LVT or RVT one at a time
#   while that brings the group's middle nearer to the target (about 3.4 ps
#   a buffer to LVT and 6 more to RVT; a buffer less is about 17 ps);
# - each clock gate takes the flavour (RVT, LVT or SLVT, about 11 and 19 ps
#   apart at SS) that puts its registers nearest to the target;
# - cells that launch paths now short of the hold margin go one flavour
#   slower where their setup allows.
# A flavour swap keeps the cell's layout but for its implant layers, so only
# the nets of a line that loses a buffer are routed again. The target of a
# clock is the partitions' mean arrival, counted late at SS as the clock
# budget check counts it.
set stage_input 9_eco.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
set ::clock_tree_built 1
read_flow_constraints
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_eco.spef
}
flow_report 9_clock_before

set log [open $reports/9_clock_eco.rpt w]
proc note {line} {
  global log
  puts $line
  puts $log $line
}

# ARRIVALS
# The late arrival at SS with the SDC's 5% derate: in a session with both
# corners, the latest arrival is the slow corner's.
proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} { error "no clock arrival at [get_full_name $pin]" }
  return $time
}

# The flop clock pins below a net, through buffers, inverters and clock gates.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out ""
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {$out ne "" && $out ne "NULL"} { lappend found {*}[sinks_below $out] }
  }
  return $found
}

# Earliest and latest late arrival over a list of pins.
proc span {pins} {
  set times {}
  foreach pin $pins { lappend times [late $pin] }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The larger distance of a span's ends from the target.
proc off {span target} {
  lassign $span low high
  return [expr {max($target - $low, $high - $target)}]
}

# TARGETS
# The partitions' mean lies a fixed time after their taps, since the
# partition's layout is frozen (run 35): make partition-mean on run 36's ECO
# stage (flat, routed, late at SS) gives 216.5 ps for clk and 84.6 ps for
# ring_clk after the taps' mean read at the partition pins, as this session
# reads them. The partition's own insertion file (its mean from its pin,
# midway between early and late) gives 203.8 and 82.8 ps, so it cannot
# stand in for them. A new partition tree moves them: make partition-mean
# measures them on the top after its ECO stage, whose H-tree this stage
# leaves as it is, and prints the line to put here.
set partition_mean [dict create clk 216.5 ring_clk 84.6]
set targets [dict create]
foreach clock {clk ring_clk} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend taps [late [get_pins [$inst getName]/$clock]]
  }
  if {[llength $taps] != 8} { error "$clock: [llength $taps] taps, not 8" }
  set tap_mean [expr {[tcl::mathop::+ {*}$taps] / 8.0}]
  dict set targets $clock [expr {$tap_mean + [dict get $partition_mean $clock]}]
  note [format "%s: taps %.1f to %.1f ps, mean %.1f ps, target %.1f ps (taps' mean + %.1f ps)" \
    $clock [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $tap_mean [dict get $targets $clock] \
    [dict get $partition_mean $clock]]
}

# GROUPS BEFORE
proc group_report {when} {
  global block targets
  foreach root [lsort [lmap inst [$block getInsts] {
      if {[regexp {_root$} [$inst getName]]} { $inst getName } else continue }]] {
    set clock [expr {[string match ring_clk* $root] ? "ring_clk" : "clk"}]
    set pins [sinks_below [[[$block findInst $root] findITerm Y] getNet]]
    lassign [span $pins] low high
    note [format "%-6s %-26s %5d registers  %.1f to %.1f ps, %+.1f / %+.1f ps from the target" \
      $when $root [llength $pins] $low $high [expr {$low - [dict get $targets $clock]}] \
      [expr {$high - [dict get $targets $clock]}]]
  }
}
group_report before

# LINES
# A line's buffers in order from its H-tree net to its root.
proc line_cells {clock group} {
  global block
  set cells {}
  for {set i 0} {[set inst [$block findInst ${clock}_${group}_line_$i]] ne "NULL"} {incr i} {
    lappend cells $inst
  }
  return $cells
}

set rerouted [dict create]
set removed {}
set swaps [dict create]
proc swap {inst flavour} {
  global swaps db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem from]} { error "[$inst getName]: no flavour in $name" }
  if {$from eq $flavour} return
  set master [$db findMaster ${stem}$flavour]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { error "no twin ${stem}$flavour of $name" }
  if {![dict exists $swaps [$inst getName]]} { dict set swaps [$inst getName] $name }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}$flavour] 0]
}

foreach root [lsort [lmap inst [$block getInsts] {
    if {[regexp {^(clk|ring_clk)_(registers_[0-9]+)_root$} [$inst getName]]} { $inst getName } else continue }]] {
  regexp {^(clk|ring_clk)_(registers_[0-9]+)_root$} $root -> clock group
  set target [dict get $targets $clock]
  set pins [sinks_below [[[$block findInst $root] findITerm Y] getNet]]
  set cells [line_cells $clock $group]
  lassign [span $pins] low high
  set middle [expr {($low + $high) / 2}]
  # One buffer less where the group's middle is late by more than half a
  # flavour step, since the swaps below can then bring it back to within
  # about 2 ps. The buffer before the last goes, so that the last keeps its
  # wire to the root and the first its H-tree net.
  if {$middle - $target > 2.0 && [llength $cells] >= 3} {
    set gone [lindex $cells end-1]
    set feed [[[lindex $cells end-2] findITerm Y] getNet]
    set out [[$gone findITerm Y] getNet]
    set next [[lindex $cells end] findITerm A]
    $next disconnect
    [$gone findITerm A] disconnect
    [$gone findITerm Y] disconnect
    lappend removed [$gone getName]
    odb::dbInst_destroy $gone
    odb::dbNet_destroy $out
    $next connect $feed
    dict set rerouted [$feed getName] $feed
    set cells [lreplace $cells end-1 end-1]
    lassign [span $pins] low high
    note [format "%s: %s removed, registers %.1f to %.1f ps" $root [lindex $removed end] $low $high]
  }
  # Then one buffer at a time to a slower flavour while that brings the
  # group's middle nearer to the target.
  foreach flavour {L R} {
    foreach inst $cells {
      set before [expr {abs(($low + $high) / 2 - $target)}]
      set master [[$inst getMaster] getName]
      swap $inst $flavour
      lassign [span $pins] new_low new_high
      if {abs(($new_low + $new_high) / 2 - $target) >= $before} {
        swap $inst [lindex [regexp -inline {(R|L|SL)$} $master] 0]
        break
      }
      set low $new_low
      set high $new_high
      note [format "%s: %s to %s, registers %.1f to %.1f ps" $root [$inst getName] $flavour $low $high]
    }
  }
}

# CLOCK GATES
# Each gate below a group root takes the flavour whose registers lie nearest
# to the target at both ends.
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[gates_below $out] }
    }
  }
  return $found
}

set gates 0
set seen 0
foreach root [lsort [lmap inst [$block getInsts] {
    if {[regexp {^(clk|ring_clk)_(gates|registers)_[0-9]+_root$} [$inst getName]]} { $inst getName } else continue }]] {
  set clock [lindex [regexp -inline {^(clk|ring_clk)_} $root] 1]
  set target [dict get $targets $clock]
  foreach inst [gates_below [[[$block findInst $root] findITerm Y] getNet]] {
    incr seen
    set pins [sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set first [[$inst getMaster] getName]
    set best ""
    foreach flavour {R L SL} {
      swap $inst $flavour
      set distance [off [span $pins] $target]
      if {$best eq "" || $distance < [lindex $best 0] - 0.05} { set best [list $distance $flavour] }
    }
    swap $inst [lindex $best 1]
    if {[[$inst getMaster] getName] ne $first} { incr gates }
  }
}
set all [llength [lmap inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue }]]
if {$seen != $all} { error "$seen clock gates below the group roots, but the top has $all" }
note "clock gates: $gates of the top's gates take another flavour"

group_report after
flow_report 9_clock_tuned

# HOLD
# A group that now comes earlier launches its paths earlier, and the scan
# paths (QN to SI, timed here with the enable free) have little logic to
# spare. Each cell that drives a data path short of the top's ECO hold margin
# at FF goes one flavour slower (SLVT to LVT to RVT), flops included, without
# a new cell or wire, where its outputs keep 30 ps of setup slack. A round
# that costs setup is taken back.
set hold_margin $::eco_hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set hold_margin $::env(ECO_HOLD_MARGIN) }
set setup_floor 30
proc slower {name} {
  return [dict get {SL L L R} [lindex [regexp -inline {(R|L|SL)$} $name] 0]]
}
for {set round 0} {$round < 6} {incr round} {
  set before [sta::worst_slack_cmd max]
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    lappend pins {*}[[$path_end path] pins]
  }
  set picked [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[dict exists $picked [$inst getName]] || ![regexp {_(L|SL)$} $master]} continue
    if {[regexp {^ICG} $master]} continue
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $setup_floor} continue
    dict set picked [$inst getName] [list $inst $master]
  }
  dict for {name pick} $picked {
    lassign $pick inst master
    swap $inst [slower $master]
  }
  set setup [sta::worst_slack_cmd max]
  if {$setup < $before && [sta::format_time $setup 1] < $::flow_setup_margin} {
    dict for {name pick} $picked {
      lassign $pick inst master
      swap $inst [lindex [regexp -inline {(R|L|SL)$} $master] 0]
    }
    note "hold round $round: [dict size $picked] swaps taken back for setup"
    break
  }
  note "hold round $round: [dict size $picked] cells one flavour slower, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  if {![dict size $picked]} break
}
flow_report 9_clock_hold
set counts [dict create]
dict for {name first} $swaps {
  set inst [$block findInst $name]
  set now [[$inst getMaster] getName]
  if {$now eq $first} continue
  dict incr counts "$first -> $now"
  puts $log "swap $name $first $now"
}
dict for {change count} $counts { note "$count x $change" }
note "buffers removed: [join $removed {, }]"
# The retuned clocks move registers by up to about 20 ps. The stage stops
# where that costs the flow's margins, rather than hand on a worse layout.
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
note "after tuning: setup WNS $setup ps, hold WNS $hold ps"
if {$setup < $::flow_setup_margin} { error "clock ECO: setup WNS below the flow's margin" }
if {$hold < 0} { error "clock ECO: hold WNS below zero" }

# ROUTE
# The nets that now feed a line's last buffer lose their wires and are routed
# again, with the router's incremental passes.
if {[dict size $rerouted]} {
  global_route -start_incremental
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    note "routed again: $name"
  }
  global_route -end_incremental
  set route_args [list -output_drc $reports/9_clock_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} { error "clock ECO left unrouted nets" }
  set violations 0
  if {[file exists $reports/9_clock_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/9_clock_route_drc.rpt]]
  }
  note "clock ECO route: $violations violations left"
  if {$violations} { error "clock ECO route left $violations violations" }
}
close $log
write_db $::env(RESULTS_DIR)/9_clock.odb
