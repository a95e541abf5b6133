read_db $::env(RESULTS_DIR)/9_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SWAPS
set file [open $::env(RESULTS_DIR)/9_eco_swaps.txt]
set count 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  if {[[$inst getMaster] getName] ne $from} { error "$name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "no master $to" }
  if {![$inst swapMaster $master]} { error "$name cannot take $to" }
  incr count
}
close $file
puts "ECO: $count cells swapped"

write_db $::env(RESULTS_DIR)/9_eco.odb
