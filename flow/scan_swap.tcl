set stage_input 2_floorplan.odb
source $::env(PROJECT_ROOT)/flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its mux-D scan twin of the same drive: DFFHQNxN to SDFHxN
# and DFFLQNxN to SDFLxN. Both have QN only, so the functional path keeps its
# polarity and each scan stage inverts, which the chain order must allow for.
# A flop with Q or with an asynchronous set or reset has no scan twin, so the
# stage stops on it.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend flops $inst
  }
}

set swapped 0
set kept 0
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    error "[$inst getName] ($master) has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDF${edge}x${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable

  # Chains are stitched by location after global placement. Until then each
  # flop shifts its own output, which keeps the scan input on a driven net
  # without pulling any cell towards another.
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept already scan"

# CHECK
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] is still a plain $master"
  }
}

write_db $::env(RESULTS_DIR)/3_scan.odb
