set stage_input 6_detail_place.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
read_flow_constraints

# SCAN ENABLE TREE
# The enable reaches 16,000 top flops and the eight partitions' pins. Left to
# repair_design at global route it became a chain of 45 buffers along the
# strip (about 4 ns), and flat timing in shift mode missed setup by 557 ps.
source $::env(PROJECT_ROOT)/flow/scan_enable_tree.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set clocks {clk ring_clk}

# PARTITION INSERTION
# The partition's mean register arrival at SS from its clock pin, written by
# its final stage. The top's registers are delayed by the same
# amount behind its taps, so that both sides of every strip port see one clock.
set insertion [dict create]
set file [open [file join $::env(RESULTS_DIR) .. lu_column clock_insertion.txt]]
foreach {clock ps} [read $file] { dict set insertion $clock $ps }
close $file
foreach clock $clocks {
  if {![dict exists $insertion $clock]} { error "no partition insertion for $clock" }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TAPS OFF THE PORT NETS
# The partitions' clock pins are the taps of an H-tree of our own.
set taps [dict create]
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend taps $clock $iterm
      $iterm disconnect
    }
  }
  if {[llength [dict get $taps $clock]] != 8} { error "$clock reaches [llength [dict get $taps $clock]] partitions, not 8" }
}

# CLOCK GATES BESIDE THEIR REGISTERS
# The tree builder moves a clock gate to the middle of its registers. The
# gates are moved there first, so that each joins the tree of the column in
# which it ends up. Grouped by their place after detailed placement, the
# update bus gate of unit 7 joined the second column's tree 400 um from its
# registers, and they came 80 ps after the rest of the strip.
set moved 0
foreach clock $clocks {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [$sink getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
}
detailed_placement
puts "clock gates moved beside their registers: $moved"

# TREE ROOTS
# The strip's registers of a clock hang below the column of taps nearest to
# them in x, on the strip's centre line, so that no tree spans more than a
# quarter of the strip. Across the whole strip, the builder's trees put the
# clock gates' pins 122 ps apart and the free registers 68 ps apart (run 28,
# extracted). In each column the registers and the clock gates get a root
# buffer each, with a clock of its own on its output, so that the stock
# builder makes a tree for each group. The roots' inputs stay open until the
# H-tree exists.
# In one tree the builder balanced the gates' subtrees against the
# registers with chains of up to 15 delay buffers, and the gated registers
# came 120 to 290 ps after the others.
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set roots [dict create]
set column_x [dict create]
set strip_y [dict create]
foreach clock $clocks {
  set xs {}
  set ys {}
  foreach iterm [dict get $taps $clock] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  dict set column_x $clock [lsort -integer -unique $xs]
  if {[llength [dict get $column_x $clock]] != 4} { error "$clock taps stand in [llength [dict get $column_x $clock]] columns, not 4" }
  dict set strip_y $clock [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set period [get_property [get_clocks $clock] period]
  set net [[$block findBTerm $clock] getNet]
  set members [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set kind registers
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set kind gates }
    lassign [$iterm getAvgXY] ok x y
    set column 0
    set best ""
    foreach tap_x [dict get $column_x $clock] {
      set distance [expr {abs($x - $tap_x)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $column
      }
      incr column
    }
    dict lappend members ${kind}_$nearest $iterm
  }
  foreach group [lsort [dict keys $members]] {
    set iterms [dict get $members $group]
    set column [lindex [split $group _] end]
    set name ${clock}_${group}_root
    set root [odb::dbInst_create $block $root_master $name]
    place_at $root [lindex [dict get $column_x $clock] $column] [dict get $strip_y $clock]
    # A net named like an instance loses its SPEF parasitics in every later
    # stage, since SPEF reads net:N as that instance's pin N.
    set out [new_net ${name}_net]
    [$root findITerm Y] connect $out
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    create_clock -name $name -period $period [get_pins $name/Y]
    dict set roots $clock $group $root
    puts "$clock $group: [llength $iterms] sinks"
  }
}

# REGISTER TREES
# Clock nets are routed on M6 and M7 at the top (MIN_CLK_ROUTING_LAYER) and
# are estimated on M6. The trees get no non-default rule. With the builder's
# double spacing on their root nets (1,431 clock nets, 128 of them behind the
# response slots' clock gates in the strip's middle), global routing dropped
# the rule net by net, five iterations each, and had not finished after 30
# minutes.
# The builder does not balance the gates' subtrees (-no_insertion_delay).
# The delay lines below align the two groups instead.
# Long leaf wires get repeaters (-repair_clock_nets), as in the partition:
# without them nine leaves of the registers' tree reached 68.8 ps of slew at
# TT, against sign-off's 60 ps.
# Leaf clusters are held to 40 um across. Left to the builder, one leaf of
# run 28 spanned 182 um, and its two far registers saw 175 ps of slew at TT
# behind a repeater at the leaf buffer's end.
set_wire_rc -clock -layer M6
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none -no_insertion_delay -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
dict for {clock groups} $roots {
  dict for {group root} $groups {
    delete_clock [get_clocks [$root getName]]
  }
}

# LONG LEAVES
# The builder clusters no sinks in a tree of under about 200, and its leaves
# there took registers up to 172 um apart (the egress's output registers and
# its voltage registers in the east column), 48 ps after the strip's median.
# A leaf whose registers span more than 50 um is split at the widest gap
# along its longer side, with a copy of its buffer for the far part, and
# every leaf buffer stands at the middle of its registers.
proc sink_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set split 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      lappend sinks $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [string match *_line_* [$buffer getName]]} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) > 50 * $dbu && [llength $sinks] > 1} {
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered {}
    foreach iterm $sinks x $xs y $ys {
      lappend ordered [list [expr {$axis ? $y : $x}] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set gap [expr {[lindex $ordered $i 0] - [lindex $ordered $i-1 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set far {}
    foreach entry [lrange $ordered $cut end] { lappend far [lindex $entry 1] }
    set sinks {}
    foreach entry [lrange $ordered 0 $cut-1] { lappend sinks [lindex $entry 1] }
    set copy [odb::dbInst_create $block [$buffer getMaster] clock_leaf_split_$split]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set far_net [new_net clock_leaf_split_${split}_net]
    [$copy findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    place_at $copy {*}[sink_centre $far]
    incr split
  }
  lassign [sink_centre $sinks] x y
  lassign [centre [$buffer getBBox]] bx by
  if {abs($bx - $x) + abs($by - $y) > 10 * $dbu} {
    place_at $buffer $x $y
    incr moved
  }
}
puts "long leaves split: $split, leaf buffers moved to their registers: $moved"

# CLOCK PORT BUFFERS
# A BUFx24 beside each clock pin starts the H-tree, so that the port's driver
# sees one buffer input and not the trunk's first wire. With that wire, the
# trunk's first repeater saw its input 44 ps after the pin.
set port_master [$db findMaster BUFx24_ASAP7_75t_SL]
set core [$block getCoreArea]
set starts [dict create]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  lassign [centre [$port getBBox]] x y
  set x [expr {max($x, [$core xMin] + [$port_master getWidth])}]
  set buffer [odb::dbInst_create $block $port_master ${clock}_port_buffer]
  place_at $buffer $x $y
  [$buffer findITerm A] connect [$port getNet]
  set out [new_net ${clock}_port_buffered]
  [$buffer findITerm Y] connect $out
  dict set starts $clock [list $out $x $y]
}

# H-TREE
# Buffers stand at computed places: the trunk runs along the strip's centre
# line from the west clock pin to the centre of the eight taps, and each node
# sits at the centre of the taps below it. A segment longer than 165 um gets
# repeaters at equal spacing, so that every tap sees the same wire and cells.
# That puts two repeaters on the trunk. With three (130 um) the taps came
# 12 ps later at global route, on the estimate set below.
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set repeat_um 165.0
set tree_cells [dict create]

proc place_cell {clock name master x y} {
  global block tree_cells
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  dict lappend tree_cells $clock $inst
  return $inst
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
}

# The trunks run 12 um north and south of the strip's centre line, where the
# H-tree's middle segments run. On the centre line, the clk trunk ran beside
# the west half's middle segment only, and the west taps came 15.5 ps after
# the east ones at global route.
set trunk_offset [dict create clk -12.0 ring_clk 12.0]
foreach clock $clocks {
  set pins {}
  foreach iterm [dict get $taps $clock] {
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm $x $y]
  }
  lassign [dict get $starts $clock] net x y
  build_node $clock ${clock}_htree $pins $net $x [expr {$y + [dict get $trunk_offset $clock] * $dbu}]
}

# H-TREE WIRES AND TUNING ESTIMATE
# The kit's extraction rules hold one width for each layer, so a wider wire
# extracts at the minimum width's resistance: run 29's 0.16 um H-tree came
# out of extraction as run 28's minimum-width one did, and its 0.12 um on M5
# shorted at the partitions' pins. The H-tree keeps only a spacing rule,
# which also holds the global router to straight routes (without it the
# east half's taps came 15 ps late at global route).
create_ndr -name htree_space -spacing {M6 0.096 M7 0.096}
foreach clock $clocks {
  set names [list ${clock}_port_buffered]
  foreach inst [dict get $tree_cells $clock] {
    lappend names [[[$inst findITerm Y] getNet] getName]
  }
  foreach name $names {
    assign_ndr -ndr htree_space -net $name
  }
}

# The platform's 0.176 fF/um on M6 (0.147 on M7) put the taps of run 28 at
# 356 to 361 ps at global route, against 304 to 312 ps extracted. With 0.12
# fF/um on both, the global-route estimate of run 29's routes gave 306 to
# 308 ps against the extracted 303 to 311, so the delay lines are tuned on
# that figure. The platform's values come back before timing repair.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.12
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.12
set_wire_rc -clock -layer M6

# DELAY LINES
# Each group's root hangs on an H-tree net through a line of BUFx2 (about
# 20 ps each at SS) that stands on that net's route at the point nearest to
# the root. The line's length is set so that the group's mean register
# arrival at SS is the taps' mean plus the partition's insertion. A group
# whose own tree is slower than the partition's hangs on an earlier net that
# passes near it. Every line keeps at least one buffer, so that no H-tree net
# carries a wire to a root.
set line_master [$db findMaster BUFx2_ASAP7_75t_SL]
set lines [dict create]
set hangs [dict create]
set counts [dict create]

proc clock_taps {clock} {
  global taps
  return [dict get $taps $clock]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A line that already hangs on its net keeps its first buffer, so that
# retuning it on global routes leaves the H-tree nets' routes alone.
proc build_line {clock group count} {
  global block line_master lines hangs roots
  set key $clock/$group
  set root [dict get $roots $clock $group]
  lassign [dict get $hangs $key] net x y
  set cells {}
  if {[dict exists $lines $key]} {
    set old [dict get $lines $key]
    set first [lindex $old 0]
    if {[[$first findITerm A] getNet] eq $net} {
      set cells [list $first]
      set old [lrange $old 1 end]
    }
    foreach inst $old {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }
    [$root findITerm A] disconnect
  }
  if {[llength $cells]} { set net [[[lindex $cells 0] findITerm Y] getNet] }
  for {set i [llength $cells]} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $line_master ${clock}_${group}_line_$i]
    place_at $inst $x $y
    [$inst findITerm A] connect $net
    set net [new_net ${clock}_${group}_line_${i}_net]
    [$inst findITerm Y] connect $net
    lappend cells $inst
  }
  [$root findITerm A] connect $net
  dict set lines $key $cells
}

# The latest arrival is the slow corner's with the late derate of 5%.
# Dividing it out gives the midpoint of early and late at SS, which is how
# sign-off takes a clock's latency.
proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tap_mean {clock} {
  set times {}
  foreach iterm [clock_taps $clock] {
    lappend times [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  return [mean $times]
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# Registers below a root, through buffers, inverters and clock gates.
proc root_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[root_sinks $out] }
    } elseif {[string match ICG* $master]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} { lappend found {*}[root_sinks $out] }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc register_times {clock group} {
  global roots
  set root [dict get $roots $clock $group]
  set times {}
  foreach pin [root_sinks [[$root findITerm Y] getNet]] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} { lappend times [expr {$time / 1.05}] }
  }
  return $times
}

proc register_mean {clock group} {
  global roots
  set root [dict get $roots $clock $group]
  set times {}
  foreach pin [root_sinks [[$root findITerm Y] getNet]] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} { lappend times [expr {$time / 1.05}] }
  }
  if {![llength $times]} { error "$clock $group reach no register" }
  return [mean $times]
}

proc target_arrival {clock} {
  global insertion
  return [expr {[tap_mean $clock] + [dict get $insertion $clock]}]
}

# HANG POINTS
# An H-tree net runs from its driver straight to each load, x first, as
# run_wire places them. The point of that route nearest to a root is where
# its line can start.
proc nearest_on_net {net px py} {
  set driver [net_driver $net]
  lassign [centre [[$driver getInst] getBBox]] x0 y0
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [[$iterm getInst] getBBox]] x1 y1
    if {[[[$iterm getInst] getMaster] isBlock]} { lassign [$iterm getAvgXY] ok x1 y1 }
    foreach {ax ay bx by} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1] {
      set cx [expr {max(min($ax, $bx), min(max($ax, $bx), $px))}]
      set cy [expr {max(min($ay, $by), min(max($ay, $by), $py))}]
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
  }
  return $best
}

proc htree_nets {clock} {
  global tree_cells
  set nets {}
  foreach inst [dict get $tree_cells $clock] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  set port_buffer [[ord::get_db_block] findInst ${clock}_port_buffer]
  lappend nets [[$port_buffer findITerm Y] getNet]
  return $nets
}

# With one buffer on the H-tree net nearest to its root, the group tree's own
# delay is measured from the line's input. The group then hangs on the
# latest-arriving H-tree net within 40 um of its root that leaves room for
# that delay and one buffer, or on the nearest net when none does.
set_propagated_clock [all_clocks]
dict for {clock groups} $roots {
  dict for {group root} $groups {
    lassign [centre [$root getBBox]] rx ry
    set nearest ""
    foreach net [htree_nets $clock] {
      lassign [nearest_on_net $net $rx $ry] distance x y
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $net $x $y] }
    }
    lassign $nearest distance net x y
    dict set hangs $clock/$group [list $net $x $y]
    dict set counts $clock/$group 1
    build_line $clock $group 1
  }
}
estimate_parasitics -placement
set line_step 20.0
set reach [expr {40 * $dbu}]
dict for {clock groups} $roots {
  dict for {group root} $groups {
    set key $clock/$group
    set tap_net [lindex [dict get $hangs $key] 0]
    set tree [expr {[register_mean $clock $group] - [driver_arrival $tap_net]}]
    set latest [expr {[target_arrival $clock] - $tree - $line_step}]
    lassign [centre [$root getBBox]] rx ry
    set chosen ""
    set nearest ""
    foreach net [htree_nets $clock] {
      lassign [nearest_on_net $net $rx $ry] distance x y
      set time [driver_arrival $net]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $net $x $y $time] }
      if {$distance > $reach || $time > $latest} continue
      if {$chosen eq "" || $time > [lindex $chosen 4]} { set chosen [list $distance $net $x $y $time] }
    }
    if {$chosen eq ""} { set chosen $nearest }
    lassign $chosen distance net x y time
    dict set hangs $key [list $net $x $y]
    build_line $clock $group 1
    puts [format "%s: tree %.1f ps from the tap net, hangs on %s at %.1f ps, %.1f um from the root" \
      $key $tree [$net getName] $time [expr {$distance / double($dbu)}]]
  }
}

# LINE LENGTHS
set steps [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {clock groups} $roots {
    dict for {group root} $groups {
      set key $clock/$group
      set count [dict get $counts $key]
      set registers [register_mean $clock $group]
      set error [expr {[target_arrival $clock] - $registers}]
      puts [format "%s line of %d: target %.1f ps, registers %.1f ps, %.1f ps short" \
        $key $count [target_arrival $clock] $registers $error]
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : $line_step}]
      if {[dict exists $steps $key,count] && $count != [dict get $steps $key,count]} {
        set measured [expr {($registers - [dict get $steps $key,registers]) / ($count - [dict get $steps $key,count])}]
        if {$measured > 2.0} { set step $measured }
      }
      dict set steps $key $step
      dict set steps $key,count $count
      dict set steps $key,registers $registers
      set change [expr {int(round($error / $step))}]
      set next [expr {min(60, max(1, $count + $change))}]
      if {$next == $count} continue
      dict set counts $key $next
      build_line $clock $group $next
      incr changed
    }
  }
  if {!$changed} break
}

# LINE LENGTHS ON GLOBAL ROUTES
# Global routing moves the taps and the groups' trees apart from the
# placement estimate, the gates' trees by up to 40 ps more than the
# registers' trees, so the lines are set again on global routes.
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  set changed 0
  dict for {clock groups} $roots {
    dict for {group root} $groups {
      set key $clock/$group
      set count [dict get $counts $key]
      set registers [register_mean $clock $group]
      set error [expr {[target_arrival $clock] - $registers}]
      puts [format "%s line of %d on global routes: target %.1f ps, registers %.1f ps, %.1f ps short" \
        $key $count [target_arrival $clock] $registers $error]
      set next [expr {min(60, max(1, $count + int(round($error / [dict get $steps $key]))))}]
      if {$next == $count} continue
      dict set counts $key $next
      build_line $clock $group $next
      incr changed
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$changed} break
}

# LEGALIZATION
detailed_placement
estimate_parasitics -global_routing
set out [open $reports/7_htree.rpt w]
foreach clock $clocks {
  set times {}
  foreach iterm [dict get $taps $clock] {
    lappend times [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  puts $out [format "%s: %d tree cells, taps %.1f to %.1f ps, partition %.1f ps" $clock \
    [llength [dict get $tree_cells $clock]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [dict get $insertion $clock]]
  foreach iterm [dict get $taps $clock] time $times {
    puts $out [format "  tap %s: %.1f ps" [[$iterm getInst] getName] $time]
  }
  dict for {group root} [dict get $roots $clock] {
    set registers [register_mean $clock $group]
    set tap [tap_mean $clock]
    set times [register_times $clock $group]
    puts $out [format "  %s: on %s, line of %d, taps %.1f ps, registers %.1f ps (%.1f to %.1f), offset %.1f ps" $group \
      [[lindex [dict get $hangs $clock/$group] 0] getName] [llength [dict get $lines $clock/$group]] $tap $registers \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$registers - $tap - [dict get $insertion $clock]}]]
  }
  puts $out [format "  all registers: mean %.1f ps" [mean_clock_arrival $clock slow]]
}
close $out
puts [exec cat $reports/7_htree.rpt]

# SCAN ORDER
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# PLATFORM ESTIMATE
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M6

# TIED PARTITION OUTPUTS
# Request data bit 6 is tied low inside each partition. Its timing view has
# no arc for the pin and repair leaves constant nets alone, while sign-off,
# which reads the partitions flat, drives the strip's wire from the tie cell
# (487 ps of slew). A chain of BUFx4 every 100 um, from the pin towards its
# loads, drives that wire instead. insert_buffer leaves the loads on the
# net that it is given, so each new buffer goes in just ahead of them.
estimate_parasitics -placement
set tied_step [expr {100 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm {xbar_req_out_data[6]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] has no connected xbar_req_out_data\[6\]" }
  lassign [$iterm getAvgXY] ok x0 y0
  set xs {}
  set ys {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {1 + int($length / $tied_step)}]
  set net [$iterm getNet]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set name [$inst getName]_tied_request_bit_$i
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_buffer -net_name $name
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [[$pin getInst] getName] }
    }
    if {![string match ${name}_buffer* $driver]} { error "tied bit of [$inst getName]: driven by '$driver' after buffering" }
  }
  puts [format "%s: tied bit over %.1f um, %d buffers" [$inst getName] [expr {$length / double($dbu)}] $count]
}

# LONG WIRES
# Repair on global routes kept its 20% slew margin on estimated wires, yet
# single loads 210 to 225 um away from a BUFx2 came out of routing at 340 to
# 440 ps of slew, because the estimate takes those wires lighter than the
# extraction. Wires over 150 um get repeaters here.
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20

# TIMING REPAIR ON THE TREE
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
flow_report 7_cts_before_repair

# The clock gates' tree is not balanced against the registers' tree. The head
# register of each crossbar station and of the input buffer takes its slot
# registers, which are clocked through their gates up to 95 ps earlier (FF),
# and routing moved the two trees apart by about 20 ps past the global-route
# estimate: a top trial had 174 hold misses there after routing, down to
# -12.6 ps. The head registers' clock pins get 40 ps of hold uncertainty, 30
# ps over the SDC's, for this repair. Later stages keep its buffers.
set head_pins [get_pins {u_xbar/*u_station/head_data*/CLK u_ingress/u_buffer/head_data*/CLK}]
set_clock_uncertainty -hold 40 $head_pins
puts "hold margin of 30 ps more on [llength $head_pins] head register clock pins"
flow_repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
flow_report 7_cts

global_connect
write_db $::env(RESULTS_DIR)/7_cts.odb
