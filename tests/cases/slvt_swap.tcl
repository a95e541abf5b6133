read_db $::env(DATABASE)
set db [ord::get_db]

# SLVT EVERYWHERE
# Every LVT and RVT cell with an SLVT twin is swapped to it, which puts the
# SLVT share far over its cap.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
if {!$swapped} {
  error "no cell has an SLVT twin"
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SWAPPED)
