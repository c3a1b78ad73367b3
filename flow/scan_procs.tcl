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
