set stage_input 6_detail_place.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
read_flow_constraints

set block [ord::get_db_block]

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
  set macro [[$pin getInst] getBBox]
  if {$px - [$macro xMin] < [$macro xMax] - $px} {
    $buffer setLocation [expr {[$macro xMin] - [$sram_buffer getWidth]}] $py
  } else {
    $buffer setLocation [$macro xMax] $py
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName]: buffer $name on [$best getName]"
}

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
