# ONE CORNER
# Each Liberty view is written in a session that holds only its own corner, so
# that the fast view does not take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The view is written without the driving cell on the inputs, which
# write_timing_model would otherwise count into every arc.
set timing_view 1
source $::env(SET_RC_TCL)
set_thread_count $::env(NUM_CORES)
if {$::env(VIEW_SOURCE) eq "6_final"} {
  # The SPEF is read ahead of the SDC, whose port budgets measure the tree,
  # and again after it, so that the SDC's loads are timed with the wires.
  set clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::env(VIEW_SOURCE) eq "8_grt"} {
  set clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib

# PARTITION SUPPLY PINS
# The IR solver feeds a block's supply current into the centre of each of its
# pin shapes. Each full-width M6 pin strap is therefore written as segments,
# one around each of the partition's own M5 straps of the net, where the
# partition's grid takes its current from M6. The partition's own IR run is
# fed over whole M6 straps, so the drop along them is counted at the top.
# The database keeps whole straps.
if {$corner eq "slow" && $name eq "lu_column"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    set cuts {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend cuts [expr {($left + $right) / 2}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set segments {}
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set low [$box xMin]
          set high [$box xMax]
          if {[$layer getName] ne "M6"} {
            lappend segments [list $layer $low [$box yMin] $high [$box yMax]]
            continue
          }
          foreach cut $cuts {
            if {$cut > $low && $cut < $high} {
              lappend segments [list $layer $low [$box yMin] $cut [$box yMax]]
              set low $cut
            }
          }
          lappend segments [list $layer $low [$box yMin] $high [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach segment $segments {
          odb::dbBox_create $bpin {*}$segment
        }
        $bpin setPlacementStatus $status
      }
    }
    puts "$net_name: M6 pin straps cut at [llength $cuts] points"
  }
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
