# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so that most
# neighbours in a chain sit on different leaves. Their shift paths then need
# hold buffers wherever two branches differ, and on the first top tree 10,400
# of 11,200 hold buffers sat on scan inputs. Once the tree is built each
# segment keeps its flops and its ends, and its flops are put in order leaf by
# leaf: the leaves in nearest-neighbour order from the segment's source, and
# the flops of each leaf the same way. Buffers that placement repair had put
# on the old scan nets and that now drive nothing are removed.
source $::env(PROJECT_ROOT)/flow/scan_procs.tcl
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/scan_chains.tcl

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The scan flop whose QN reaches a net, through plain buffers, or "".
proc chain_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} { return $inst }
    if {![is_plain_buffer $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Buffers left driving nothing, and the nets behind them.
proc remove_dangling {nets} {
  set block [ord::get_db_block]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "" && [is_plain_buffer $driver]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { lappend nets $input }
    } elseif {$driver eq ""} {
      odb::dbNet_destroy $net
    }
  }
}

proc order_by_leaf {flops x y} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [inst_xy $inst] fx fy
      set sx [expr {$sx + $fx}]
      set sy [expr {$sy + $fy}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set order {}
  while {[llength $centres]} {
    set best 0
    set best_distance -1
    set index 0
    foreach centre $centres {
      lassign $centre leaf cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set leaf [lindex $centres $best 0]
    set centres [lreplace $centres $best $best]
    foreach inst [nearest_order [dict get $leaves $leaf] $x $y] {
      lappend order $inst
    }
    lassign [inst_xy [lindex $order end]] x y
  }
  return $order
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_scan_chains.rpt w]
dict for {domain segments} $chains {
  foreach segment $segments {
    lassign $segment name unused sink

    # The segment as it stands, walked back from its sink.
    set members {}
    set inst [chain_driver [$sink getNet]]
    while {$inst ne ""} {
      if {[lsearch -exact $members $inst] >= 0} { error "segment $name loops at [$inst getName]" }
      set members [linsert $members 0 $inst]
      set inst [chain_driver [[$inst findITerm SI] getNet]]
    }
    if {![llength $members]} { error "segment $name has no scan flop before its sink" }
    set source [[[lindex $members 0] findITerm SI] getNet]
    set old_leaves {}
    foreach inst $members { lappend old_leaves [[[$inst findITerm CLK] getNet] getName] }

    lassign [net_source_xy $source] x y
    set order [order_by_leaf $members $x $y]
    set order [end_off_first_stage $order]
    if {[is_first_stage [lindex $order end]]} { error "segment $name ends on a synchronizer's first stage" }

    # Stitch again: source -> SI ... QN -> SI ... QN -> sink.
    set touched {}
    set net $source
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $net} {
        $si disconnect
        if {$old ne "NULL"} { lappend touched $old }
        $si connect $net
      }
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]"]
        $qn connect $net
      }
    }
    set old [$sink getNet]
    if {$old ne $net} {
      $sink disconnect
      lappend touched $old
      $sink connect $net
    }
    remove_dangling $touched

    set changes 0
    set previous ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous} { incr changes }
      set previous $leaf
    }
    set old_changes 0
    set previous ""
    foreach leaf $old_leaves {
      if {$leaf ne $previous} { incr old_changes }
      set previous $leaf
    }
    puts $report [format "%s %s %d flops, leaf changes %d (by location %d): first %s last %s" \
      $domain $name [llength $order] $changes $old_changes [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/7_scan_chains.rpt]

# CHECK
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] shifts its own output"
  }
}
