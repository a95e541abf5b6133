set stage_input 9_route.odb
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/constraints.tcl
set ::clock_tree_built 1
read_flow_constraints
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Repair on global routes keeps 20% of the slew limit in hand, yet a few long
# nets came out of detailed routing over the limit, and the partition's
# extracted setup fell 21 ps below its global-route figure. This stage
# repairs both on the routed wires' own parasitics, by threshold-voltage
# swaps only. A cell and its SLVT twin share one layout but for the implant
# layers, so the wires stay as they are. An ECO route of four nets on the
# routed partition was rejected: the router took up every net again
# (651,593 violations in its first pass).
# Extraction drops the router's patches from the database, so this session
# only writes the list of swaps, and eco_apply.tcl makes them on the routed
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/9_route.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_route.spef
}
flow_report 9_eco_before

# The SLVT twin of a combinational cell, or an empty string where there is
# none to take.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "$name and [$twin getName] differ in size"
  }
  return $twin
}

# The RVT twin of an LVT or SLVT combinational cell, or an empty string.
proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $twin
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Each swap keeps the cell's first master, so that eco_apply.tcl can check it.
set swapped [dict create]
proc swap_master {inst twin} {
  global swapped
  set name [$inst getName]
  set first [[$inst getMaster] getName]
  if {[dict exists $swapped $name]} { set first [lindex [dict get $swapped $name] 0] }
  replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
  if {$first eq [$twin getName]} {
    dict unset swapped $name
  } else {
    dict set swapped $name [list $first [$twin getName]]
  }
}

proc swap_to_slvt {inst} {
  if {[drives_clock $inst]} { return 0 }
  set twin [slvt_twin $inst]
  if {$twin eq ""} { return 0 }
  swap_master $inst $twin
  return 1
}

# A pin by its name in a report. The database keeps the brackets of an
# instance's name escaped, and reports show them with or without escapes.
# A macro's bus pins keep theirs plain.
proc find_iterm {name} {
  global block
  set split [string last / $name]
  set plain [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]
  set term [string map {\\ {}} [string range $name [expr {$split + 1}] end]]
  foreach candidate [list $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "no pin $name"
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# SLEW
# Each net with a pin over the limit gets an SLVT driver.
for {set round 0} {$round < 3} {incr round} {
  set file $reports/9_eco_slew_$round.rpt
  report_check_types -max_slew -violators > $file
  set count 0
  foreach line [split [exec cat $file] "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    if {[string first / $pin] < 0} continue
    set iterm [find_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver_inst $net]
    if {$driver ne "" && [swap_to_slvt $driver]} { incr count }
  }
  puts "ECO slew round $round: $count drivers swapped"
  if {!$count} break
}

# SETUP
# The cells on each path short of the flow's setup margin are swapped to
# SLVT, registers and clock gates aside, until none is left or nothing can
# be swapped.
for {set round 0} {$round < 6} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::flow_setup_margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set iterm [find_iterm [get_full_name $pin]]
      if {![$iterm isOutputSignal]} continue
      if {[swap_to_slvt [$iterm getInst]]} { incr count }
    }
  }
  puts "ECO setup round $round: $count cells swapped, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {!$count} break
}

# HOLD
# Cells on each path short of the hold margin are swapped to RVT, which
# delays the path without a new cell or wire. A cell is taken only where its
# output keeps 30 ps of setup slack, more than an SLVT to RVT swap adds to a
# cell at SS, and a round that costs setup is taken back. Each round picks
# its cells first and swaps them together, since every swap updates the
# timing. eco_apply.tcl buffers what is left.
set setup_floor 30
set hold_swaps [dict create]
for {set round 0} {$round < 6} {incr round} {
  set before [sta::worst_slack_cmd max]
  # The paths are read out before any slack query, which frees them. Each
  # path also holds the launch clock's tree, which is passed over.
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::eco_hold_margin -sort_by_slack] {
    lappend pins {*}[[$path_end path] pins]
  }
  set picked [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $picked [$inst getName]] || [drives_clock $inst]} continue
    set twin [rvt_twin $inst]
    if {$twin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $setup_floor} continue
    dict set picked [$inst getName] [list $inst [$inst getMaster] $twin]
  }
  dict for {name swap} $picked {
    lassign $swap inst master twin
    if {![dict exists $hold_swaps $name]} { dict set hold_swaps $name $master }
    swap_master $inst $twin
  }
  set setup [sta::worst_slack_cmd max]
  if {$setup < $before && $setup < $::flow_setup_margin} {
    dict for {name swap} $picked {
      lassign $swap inst master twin
      swap_master $inst $master
      if {[[$inst getMaster] getName] eq [[dict get $hold_swaps $name] getName]} { dict unset hold_swaps $name }
    }
    puts "ECO hold round $round: [dict size $picked] swaps taken back, setup WNS [sta::format_time $setup 1] ps"
    break
  }
  puts "ECO hold round $round: [dict size $picked] cells to RVT, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  if {![dict size $picked]} break
}

# A slower driver must not break the slew limit: such swaps are taken back.
set file $reports/9_eco_slew_hold.rpt
report_check_types -max_slew -violators > $file
set count 0
foreach line [split [exec cat $file] "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  if {[string first / $pin] < 0} continue
  set net [[find_iterm $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver_inst $net]
  if {$driver eq "" || ![dict exists $hold_swaps [$driver getName]]} continue
  swap_master $driver [dict get $hold_swaps [$driver getName]]
  dict unset hold_swaps [$driver getName]
  incr count
}
puts "ECO hold: $count swaps taken back for slew, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set out [open $::env(RESULTS_DIR)/9_eco_swaps.txt w]
dict for {name masters} $swapped {
  puts $out "$name [lindex $masters 0] [lindex $masters 1]"
}
close $out
file copy -force $::env(RESULTS_DIR)/9_eco_swaps.txt $reports/9_eco_swaps.rpt
puts "ECO: [dict size $swapped] cells swapped"
flow_report 9_eco
