# The root port of a flop's clock: up through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net's driver stands: a cell's output or an input port.
proc net_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_xy [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# The buffer that buffer_ports put between a core output and its port.
proc port_buffer_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "port $port is driven by [$inst getName], not by a port buffer"
      }
      return [$inst findITerm A]
    }
  }
  error "port $port has no driver"
}

# The net that reaches a port from outside: an input port's own net.
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc sink_iterm {inst pin} {
  set found [[ord::get_db_block] findInst $inst]
  if {$found eq "NULL"} { error "no instance $inst" }
  set iterm [$found findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst/$pin" }
  return $iterm
}

proc nearest_order {flops x y} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [inst_xy $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [inst_xy $inst] x y
  }
  return $order
}

proc is_first_stage {inst} {
  return [string match {*u_sync_*/meta*} [$inst getName]]
}


# The last flop that is no synchronizer's first stage moves to the end.
proc end_off_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} {
      set inst [lindex $order $index]
      return [linsert [lreplace $order $index $index] end $inst]
    }
  }
  return $order
}
