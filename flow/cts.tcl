set stage_input 6_detail_place.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the SRAMs (and at the top, the partitions) on a
# macro tree of their own, which is balanced coarsely against the flops. The
# SRAMs' clock pins are taken off before the tree is built and each is hung
# on the register tree's leaf net nearest to it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} continue
  set found 0
  foreach pin [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
    incr found
  }
  if {!$found} { error "SRAM [$inst getName] has no connected clock pin" }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# CLOCK TREE
# Clock wires are estimated on M5 (about 19 ohm/um against the platform's
# 51), where the router puts the trunks. SLVT buffers keep the insertion
# delay inside the partition's 230 ps budget at SS.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a BUFx24 of its own beside it, driven from the net
# two levels above the leaf nearest to it (below its old net, and through no
# clock gate that the old net did not pass). The SRAM clock pin takes 26 fF.
# Hung on the leaf itself, the SRAMs were clocked 55 ps after the mean of the
# flops, and through a BUFx12f one level above it 37 ps after, which cost
# their read paths to the strip ports 42 and 29 ps at global route.
proc tree_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend leaves {*}[tree_leaves $out] }
    } elseif {[string match SDF* $master]} {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

# Each buffer is centred on a VDD strap on M5 beside its macro's pin edge,
# outside the macro's 2 um halo, and a second buffer on one strap goes two
# rows further on, onto a rail and a via of its own. A BUFx24 draws about
# 27 uW. The scatter buffer's two buffers, left side by side between straps,
# dropped 1.33% of VDD on the M1 rail to the nearest strap.
set halo [expr {2 * $dbu}]
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend vdd_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
if {![llength $vdd_straps]} { error "no VDD straps on M5" }
set strap_use [dict create]

proc sram_buffer_place {macro px py} {
  global vdd_straps strap_use halo sram_buffer block
  set half [expr {[$sram_buffer getWidth] / 2}]
  set west [expr {$px - [$macro xMin] < [$macro xMax] - $px}]
  set best ""
  foreach strap $vdd_straps {
    lassign $strap centre low high
    if {$py < $low || $py > $high} continue
    if {$west && $centre + $half > [$macro xMin] - $halo} continue
    if {!$west && $centre - $half < [$macro xMax] + $halo} continue
    if {$best eq "" || abs($centre - $px) < abs($best - $px)} { set best $centre }
  }
  if {$best eq ""} { error "no VDD strap beside the pin edge of the macro at [$macro xMin]" }
  set used [expr {[dict exists $strap_use $best] ? [dict get $strap_use $best] : 0}]
  dict set strap_use $best [expr {$used + 1}]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set x [expr {($best - $half) / $site_width * $site_width}]
  set y [expr {$py - 2 * $used * $row_height}]
  return [list $x $y]
}
foreach entry $sram_clocks {
  lassign $entry pin net
  lassign [$pin getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no leaf of [$net getName] for [[$pin getInst] getName]" }
  for {set level 0} {$level < 2} {incr level} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
        if {$above ne "NULL" && $above ne $net} { set best $above }
      }
    }
  }
  set name "sram_clock_[[$pin getInst] getId]_[[$pin getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  lassign [sram_buffer_place [[$pin getInst] getBBox] $px $py] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  # A net named like its buffer loses its SPEF parasitics in later stages,
  # since SPEF reads net:N as that instance's pin N.
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName]: buffer $name on [$best getName]"
}

# CLOCK PORT BUFFERS
# Each clock port drives one buffer beside its pin, so that the top's tree
# sees one buffer input at the pin and not the wire to the tree's root. With
# that wire, the clk pin took 17 fF and its port driver 50 ps at SS, and the
# top's tree nodes that drive two or four partition pins were slowed by it.
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port_buffered
  foreach iterm [[$port getNet] getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
  }
}

# SCAN ORDER
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# TIMING REPAIR ON THE TREE
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
detailed_placement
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
