read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill, decap, taps and the like carry no logic and are not cells here.
proc physical_only {master} {
  foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if {[string match $type [$master getType]]} {
      return 1
    }
  }
  return 0
}

# CENSUS
# A hold buffer is a cell that repair_timing -hold inserted, which the
# resizer names hold<N> in the scope of the cell it drives. Any buffer or
# delay cell named hold* is counted, and a register of that name is not.
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set holds 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {(^|/)hold[^/]*$} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {!$cells} {
  error "no cells in $::env(DATABASE)"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $::env(SHARES) w]
puts $out "database $::env(DATABASE)"
puts $out "cells $cells"
puts $out "cell_area $cell_area"
puts $out "macro_area $macro_area"
puts $out "core_area $core_area"
puts $out "slvt $slvt"
puts $out "holds $holds"
puts $out "hold_area $hold_area"
puts $out "hold_masters $hold_masters"
close $out
