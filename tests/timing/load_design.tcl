# LIBRARIES
# STA-1212 is a timing group on an output pin in the kit's own Liberty.
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The flat checks link the top with the partition's netlist, so that every
# copy is timed through its own cells. FLAT_NETLIST holds both modules in one
# file, as the hand-off gives them. COLUMN_LIBERTY links the partition's
# Liberty view instead, as the top's own flow and sign-off time it.
set design $::env(DESIGN)
proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}
set hierarchical [expr {$design eq "dabola_lu" && [given COLUMN_LIBERTY]}]
if {$hierarchical} {
  read_liberty $::env(COLUMN_LIBERTY)
  read_verilog $::env(TOP_NETLIST)
} elseif {$design eq "dabola_lu" && [given FLAT_NETLIST]} {
  read_verilog $::env(FLAT_NETLIST)
} else {
  if {$design eq "dabola_lu"} {
    read_verilog $::env(TOP_NETLIST)
  }
  read_verilog $::env(COLUMN_NETLIST)
}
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
if {$hierarchical} {
  read_spef $::env(TOP_SPEF)
} elseif {$design eq "dabola_lu"} {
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
