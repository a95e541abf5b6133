source [file join [file dirname [info script]] load_design.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SDC's port budgets have propagated the clocks already. Setting them
# again would throw away the whole timing graph, which takes minutes here.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Early and late arrival of the rising edge of each clock at a pin, in ps.
proc rising_arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $times $clock $side]} {
        set time [expr "$side\($time, [dict get $times $clock $side])"]
      }
      dict set times $clock $side $time
    }
    $paths finish
  }
  return $times
}

set out [open $::env(ARRIVALS) w]

# SINKS
# Every clock pin of a register or SRAM, the SRAMs told apart by the memory
# group of their Liberty. all_registers leaves out the clock gates, and its
# own list of clock pins leaves out the scatter buffer's wclk.
set sinks {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set unclocked 0
foreach pin $sinks {
  set times [rising_arrivals $pin]
  if {![dict size $times]} {
    incr unclocked
    puts "no rising clock edge at [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  set kind flop
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    set kind sram
  }
  dict for {clock sides} $times {
    puts $out [format "sink %s %s %s %s %.2f %.2f" $clock [get_full_name $pin] \
      [get_property $cell ref_name] $kind [dict get $sides min] [dict get $sides max]]
  }
}

# TAPS
# A partition clock pin is a hierarchical pin in the flat design and has no
# arrival of its own, so each tap is timed at the cell inputs that its net
# reaches first inside the partition.
if {$design eq "dabola_lu"} {
  foreach column $columns {
    foreach port {clk ring_clk} {
      set loads [get_pins -quiet -of_objects [get_nets $column/$port] -filter "direction == input"]
      if {![llength $loads]} {
        error "$column/$port reaches no cell"
      }
      foreach pin $loads {
        if {[$pin is_hierarchical]} continue
        dict for {clock sides} [rising_arrivals $pin] {
          puts $out [format "tap %s %s/%s %s %.2f %.2f" $clock $column $port [get_full_name $pin] \
            [dict get $sides min] [dict get $sides max]]
          puts $out [format "tap_slew %s %s/%s %s %.2f" $clock $column $port [get_full_name $pin] \
            [get_property $pin slew_max_rise]]
        }
      }
    }
  }
}

# PORT REGISTERS
# Registers on paths from an input port, or to an output port, with the
# case analysis of the mode in force. Only the partition is asked.
if {$design eq "lu_column"} {
  set inputs [all_inputs -no_clocks]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      puts $out "port_register [get_full_name [[$end target_clk_path] pin]]"
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    puts $out "port_register [get_full_name $pin]"
  }
}
close $out
if {$unclocked} {
  error "$unclocked register clock pins see no rising clock edge"
}
