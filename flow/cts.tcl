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
# Each SRAM goes to the leaf net, below its old net and through no clock gate
# that the old net did not pass, whose driver is nearest to its clock pin.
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
  $pin connect $best
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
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
