# clock port that drives a clock pin, through buffers, inverters and clock gates
# Clock nets have thousands of pins, so each net's answer is kept.
set ::clock_of_net [dict create]
proc clock_port {iterm} {
  set net [$iterm getNet]
  set visited {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::clock_of_net $name]} {
      set port [dict get $::clock_of_net $name]
      break
    }
    lappend visited $name
    set input_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input_port [$bterm getName]
      }
    }
    if {$input_port ne ""} {
      set port $input_port
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $visited {
    dict set ::clock_of_net $name $port
  }
  return $port
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# register behind a pin, through buffers and inverters only, else NULL
proc register_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# synchronizer stages: flip-flops with an asynchronous clear (the reset synchronizers),
# flip-flops in a sync_2ff or reset_sync module where the netlist keeps them, and
# two-flop chains whose first stage takes its data straight from the other clock
proc synchronizer_flops {block} {
  set stages [dict create]
  set first_stage [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set module [$inst getModule]
    if {[string match DFFASR* [$master getName]]
        || ($module ne "NULL" && [regexp {^(sync_2ff|reset_sync)} [$module getName]])} {
      dict set stages [$inst getName] 1
    }
    lappend flops $inst
  }
  foreach inst $flops {
    set source [register_behind [$inst findITerm D]]
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"
        && [clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} {
      dict set stages [$inst getName] 1
      dict set first_stage [$inst getName] 1
    }
  }
  foreach inst $flops {
    set source [register_behind [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $first_stage [$source getName]]} {
      dict set stages [$inst getName] 1
    }
  }
  return $stages
}

# clock gate ahead of a clock pin, through the tree's buffers and inverters, else NULL
set ::gate_of_net [dict create]
proc clock_gate {iterm} {
  set net [$iterm getNet]
  set visited {}
  set gate NULL
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::gate_of_net $name]} {
      set gate [dict get $::gate_of_net $name]
      break
    }
    lappend visited $name
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach name $visited {
    dict set ::gate_of_net $name $gate
  }
  return $gate
}

# mean location of instances
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# items {x y value} in bands of 20 rows, walked alternately east and west
# Neighbours in a chain are then neighbours on the die.
proc band_order {items} {
  set band_height [expr {20 * 0.27 * [[ord::get_db_block] getDefUnits]}]
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $value]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc band_order_insts {insts} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend items [list $x $y $inst]
  }
  return [band_order $items]
}

# a list cut into parts whose lengths differ by one at most
proc balanced_parts {elements parts} {
  set count [llength $elements]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $elements $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}
