# LIBRARIES
# STA-1212 is a timing group on an output pin in the kit's own Liberty.
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The top is linked with the partition's netlist, never its Liberty view, so
# that every copy is timed through its own cells.
set design $::env(DESIGN)
if {$design eq "dabola_lu"} {
  read_verilog $::env(TOP_NETLIST)
}
read_verilog $::env(COLUMN_NETLIST)
link_design -no_black_boxes $design

set columns {}
if {$design eq "dabola_lu"} {
  for {set index 0} {$index < 8} {incr index} {
    set column [get_cells -quiet u_column$index]
    if {![llength $column] || [get_property $column ref_name] ne "lu_column"} {
      error "u_column$index is not a linked lu_column"
    }
    lappend columns u_column$index
  }
}
puts "linked $design: [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Every copy takes the partition's own SPEF, and each boundary net joins the
# two sides at the partition pin. The top's SPEF must be read first, because
# reading it later drops the partition side of every net that leaves a copy.
if {$design eq "dabola_lu"} {
  read_spef $::env(TOP_SPEF)
  foreach column $columns {
    read_spef -path $column $::env(COLUMN_SPEF)
  }
} else {
  read_spef $::env(COLUMN_SPEF)
}

# A driver whose net has no load has no wire to annotate, so it is counted
# apart. Every other driver must be annotated in full.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  error "cannot read the parasitic annotation report"
}
set missing {}
set loadless 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loads [$edges has_next]
  $edges finish
  if {$loads} {
    lappend missing $name
  } else {
    incr loadless
  }
}
if {[llength $missing] || $partial} {
  puts [join [lrange $missing 0 19] "\n"]
  error "[llength $missing] loaded drivers without parasitics, $partial partly annotated"
}
puts "parasitics: every loaded driver annotated, $loadless drivers without a load"
