source [file join [file dirname [info script]] .. timing load_design.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# VIEW CONDITIONS
# write_timing_model times each input from a zero arrival with a zero slew and
# each output from the clock pin, without the port budgets and without
# uncertainty, so the ports here are timed the same way against the clock pin.
# The budgets are replaced and never unset, since OpenSTA crashes after an
# input delay with a reference pin is deleted.
set arcs $::env(ARCS)
foreach {kind port} $arcs {
  set object [get_ports $port]
  if {![llength $object]} {
    error "no port $port"
  }
  if {$kind eq "output"} {
    set_output_delay 0 -clock clk $object
  } else {
    set_input_delay 0 -clock clk $object
    set_input_transition 0 $object
  }
}
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# Setup and hold are the worst margin of the input's paths to a register of
# clk, and an output's delay is its latest arrival from the clock pin.
proc measure {kind port edge} {
  set object [get_ports $port]
  switch -- $kind {
    setup {
      set ends [find_timing_paths -${edge}_from $object -to [get_clocks clk] -path_delay max -sort_by_slack]
    }
    hold {
      set ends [find_timing_paths -${edge}_from $object -to [get_clocks clk] -path_delay min -sort_by_slack]
    }
    output {
      set ends [find_timing_paths -from [get_clocks clk] -${edge}_to $object -path_delay max -sort_by_slack]
    }
  }
  if {![llength $ends]} {
    error "no $kind path at $port ($edge)"
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  switch -- $kind {
    setup { return [expr {$::period - $slack}] }
    hold { return [expr {-$slack}] }
    output { return [sta::time_sta_ui [$end data_arrival_time]] }
  }
}

# FIGURES
# First with the SDC's derates, then without them as the view is written.
set figures {}
foreach {kind port} $arcs {
  foreach edge {rise fall} {
    dict set figures "$kind $port $edge" derated [measure $kind $port $edge]
  }
}
unset_timing_derate
set out [open $::env(FIGURES) w]
foreach {kind port} $arcs {
  foreach edge {rise fall} {
    set derated [dict get $figures "$kind $port $edge" derated]
    puts $out [format "arc %s %s %s %.3f %.3f" $kind $port $edge [measure $kind $port $edge] $derated]
  }
}
close $out
