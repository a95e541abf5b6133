set reports $::env(REPORTS_DIR)
file mkdir $reports

# PLACED TIMING
# Setup slack at the fast corner never sets the worst figure, so WNS and TNS
# over both scenes are the SS figures.
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/6_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
# WORST PATHS
# The five worst setup paths with different pairs of start and end modules,
# each with its cell count and the modules it passes through.
proc module_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 2 ? [join [lrange $parts 0 end-2] /] : "(top)"}]
}

set listing [open $reports/6_worst_paths.rpt w]
set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set pair [list [module_of $start] [module_of $end]]
  if {$pair in $seen} continue
  lappend seen $pair
  set modules {}
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
    set module [module_of [get_full_name $pin]]
    if {[lindex $modules end] ne $module} {
      lappend modules $module
    }
  }
  puts $listing [format "%8.1f ps  %s -> %s\n          %d cells through %s" \
    [get_property $path_end slack] $start $end $cells [join $modules " > "]]
  if {[llength $seen] == 5} break
}
close $listing

set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
puts "Placed timing at SS: WNS $wns ps, TNS $tns ps"

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {cells 0 area 0 LVT 0 RVT 0 SLVT 0 scan 0 gates 0 buffers 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macros)
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr count(taps)
    continue
  }
  incr count(cells)
  set count(area) [expr {$count(area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- $name {
    *_ASAP7_75t_L {incr count(LVT)}
    *_ASAP7_75t_R {incr count(RVT)}
    *_ASAP7_75t_SL {incr count(SLVT)}
  }
  switch -glob -- $name {
    SDF* {incr count(scan)}
    ICG* {incr count(gates)}
    BUF* - HB* {incr count(buffers)}
  }
}
set summary [open $reports/6_summary.txt w]
foreach line [list \
  "cells $count(cells) (taps $count(taps) and macros $count(macros) not counted)" \
  [format "cell area %.0f um2" $count(area)] \
  [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" $count(LVT) $count(RVT) $count(SLVT) \
    [expr {100.0 * $count(SLVT) / max(1, $count(cells))}]] \
  "scan flops $count(scan), clock gates $count(gates), buffers $count(buffers)" \
  "setup at SS: WNS $wns ps, TNS $tns ps"] {
  puts $line
  puts $summary $line
}
close $summary
