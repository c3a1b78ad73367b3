# openroad -exit scripts/shift_paths.tcl, with SHIFT_DESIGN set to a DEF or odb of the
# layout and SHIFT_CSV to the table of shift paths to write

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

foreach name {SHIFT_DESIGN SHIFT_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(SHIFT_DESIGN)
set csv_file $::env(SHIFT_CSV)
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set sdc_file [setting SHIFT_SDC constraints/func.sdc]
set spef_file [setting SHIFT_SPEF ""]
set margin [setting SHIFT_MARGIN 15]
set flop_csv_file [setting SHIFT_FLOP_CSV ""]
set inputs [list $design_file $sdc_file]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# layout and timing
# Shift paths are timed only with scan_en free, as in the layout flow.
set ::env(SCAN_EN_FREE) 1

# Hold is judged at the fast corner alone.
source [file join [file dirname [info script]] fast_corner.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# whether buffers alone (no inverters) lead from a buffer to a memory pin
proc feeds_memory {inst} {
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          return 1
        }
        if {[regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} {
          lappend queue $load_inst
        }
      }
    }
  }
  return 0
}

# leaf, gate and clock port of a clock pin
# A gate is the nearest ICG ahead of the leaf through buffers and inverters. Clock
# nets carry thousands of pins, so each net's answer is kept.
set clock_of_net [dict create]
proc clock_source {iterm} {
  global clock_of_net
  set leaf [$iterm getNet]
  if {$leaf eq "NULL"} {
    fail "[[$iterm getInst] getName]/CLK is not connected"
  }
  set net $leaf
  set visited {}
  set answer {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set name [$net getName]
    if {[dict exists $clock_of_net $name]} {
      set answer [dict get $clock_of_net $name]
      break
    }
    lappend visited $name
    set port [input_port $net]
    if {$port ne ""} {
      set answer [list free $port]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "clock net $name of [[$iterm getInst] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upper [lindex [clock_source [$inst findITerm CLK]] 2]
      set answer [list [$inst getName] $upper]
      break
    }
    if {![is_buffer $inst]} {
      fail "clock net $name of [[$iterm getInst] getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      fail "clock buffer [$inst getName] has no input net"
    }
  }
  if {$answer eq ""} {
    fail "clock path of [[$iterm getInst] getName] is deeper than 100 cells"
  }
  foreach name $visited {
    dict set clock_of_net $name $answer
  }
  list [$leaf getName] {*}$answer
}

# chains
# Each scan input is traced back through buffers and inverters to a scan flip-flop
# or a scan_in port. Anything else breaks the chain.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flip-flops (SDFH*) in $design_file"
}

set previous [dict create]
set next [dict create]
set buffers_on [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  set net [[$inst findITerm SI] getNet]
  set buffers {}
  set source ""
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      fail "chain broken at $name: no net on the scan path"
    }
    set port [input_port $net]
    if {$port ne ""} {
      if {![regexp {^scan_in\[[0-9]+\]$} $port]} {
        fail "chain broken at $name: scan input from port $port"
      }
      set source port:$port
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "chain broken at $name: net [$net getName] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match SDFH* [[$driver_inst getMaster] getName]]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        fail "chain broken at $name: scan input from [$driver_inst getName]/[[$driver getMTerm] getName]"
      }
      set source [$driver_inst getName]
      break
    }
    if {![is_buffer $driver_inst]} {
      fail "chain broken at $name: scan input from [$driver_inst getName] ([[$driver_inst getMaster] getName])"
    }
    lappend buffers $driver_inst
    set net [[$driver_inst findITerm A] getNet]
  }
  if {$source eq ""} {
    fail "chain broken at $name: no source within 1000 cells"
  }
  if {[dict exists $next $source]} {
    fail "chain forks at $source: it drives the scan inputs of [dict get $next $source] and $name"
  }
  dict set previous $name $source
  dict set next $source $name
  dict set buffers_on $name $buffers
}

# the last flip-flop of a chain must reach its scan_out port through buffers alone
proc scan_out_behind {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

set chain_of [dict create]
set position_of [dict create]
set chains {}
foreach source [lsort -dictionary [dict keys $next]] {
  if {![string match port:* $source]} {
    continue
  }
  regexp {\[([0-9]+)\]} $source -> chain
  set name [dict get $next $source]
  set position 0
  while 1 {
    if {[dict exists $chain_of $name]} {
      fail "chain $chain loops at $name"
    }
    dict set chain_of $name $chain
    dict set position_of $name $position
    incr position
    if {![dict exists $next $name]} {
      break
    }
    set name [dict get $next $name]
  }
  set ends [scan_out_behind [$block findInst $name]]
  if {$ends ne [list "scan_out\[$chain\]"]} {
    fail "chain $chain ends at $name, which drives '$ends' instead of scan_out\[$chain\]"
  }
  lappend chains [list $chain $position]
}
if {[dict size $chain_of] != [llength $scan_flops]} {
  set lost {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of [$inst getName]]} {
      lappend lost [$inst getName]
    }
  }
  fail "[llength $lost] scan flip-flops on no chain from a scan_in port, such as [lindex $lost 0]"
}

# clock arrivals and hold slack of each shift path
# Arrivals are the timer's early ones at the fast corner, as a hold check takes the
# launch clock. The check itself takes the capture clock late, adds the uncertainty
# and gives back the common path (CRPR), so its whole clock term is kept too.
proc timer_pin {name pin} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set found [get_pins -quiet "$candidate/$pin"]
    if {[llength $found] == 1} {
      return $found
    }
  }
  fail "no pin $name/$pin in the timer"
}

proc clock_arrival {name kind} {
  set pin [timer_pin $name CLK]
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at $name/CLK"
  }
  return $value
}

set classes {same_leaf one_gate gated_to_free free_to_gated two_gates free_to_free}
set rows {}
foreach capture [lsort -dictionary [dict keys $previous]] {
  set launch [dict get $previous $capture]
  if {[string match port:* $launch]} {
    continue
  }
  lassign [clock_source [[$block findInst $launch] findITerm CLK]] launch_leaf launch_gate launch_port
  lassign [clock_source [[$block findInst $capture] findITerm CLK]] capture_leaf capture_gate capture_port
  if {$launch_port ne $capture_port} {
    fail "shift path $launch -> $capture crosses from $launch_port to $capture_port"
  }
  if {$launch_leaf eq $capture_leaf} {
    set class same_leaf
  } elseif {$launch_gate eq "free" && $capture_gate eq "free"} {
    set class free_to_free
  } elseif {$launch_gate eq "free"} {
    set class free_to_gated
  } elseif {$capture_gate eq "free"} {
    set class gated_to_free
  } elseif {$launch_gate eq $capture_gate} {
    set class one_gate
  } else {
    set class two_gates
  }

  # A later query of the timer can free the path, so all of it is read first.
  set si [timer_pin $capture SI]
  set path [lindex [find_timing_paths -path_delay min -to $si] 0]
  if {$path eq ""} {
    fail "no hold path to $capture/SI"
  }
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set slack [get_property $path slack]
  set required [sta::time_sta_ui [$path data_required_time]]
  set hold_time [sta::time_sta_ui [$path margin]]
  if {[string map {\\ {}} $start] ne [string map {\\ {}} $launch]} {
    fail "worst hold path to $capture/SI starts at $start, not at $launch"
  }
  set launch_early [clock_arrival $launch min]
  set clock_term [expr {$required - $hold_time - $launch_early}]
  set capture_early [clock_arrival $capture min]
  set capture_late [clock_arrival $capture max]

  # hold buffers of the path
  # A hold buffer is counted once, on the path through it, as scripts/hold_buffers.tcl
  # counts it: not where buffers alone also lead to a memory pin, and not behind an
  # inverter, because that script then counts it by the endpoint of its worst path.
  set hold_count 0
  set hold_names {}
  set inverted 0
  foreach inst [lreverse [dict get $buffers_on $capture]] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set inverted 1
    } elseif {!$inverted && [is_hold_buffer $inst] && ![feeds_memory $inst]} {
      incr hold_count
      lappend hold_names [$inst getName]
    }
  }
  lappend rows [list [dict get $chain_of $capture] [dict get $position_of $capture] $launch $capture $class \
    $launch_leaf $launch_gate $capture_leaf $capture_gate \
    $launch_early $capture_early [expr {$capture_early - $launch_early}] \
    $capture_late $clock_term $slack \
    [llength [dict get $buffers_on $capture]] $hold_count [join $hold_names " "]]
}
if {[llength $rows] == 0} {
  fail "no shift paths between scan flip-flops"
}

# table of paths
proc csv_field {value} {
  if {[regexp {[,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}
set channel [open $csv_file w]
puts $channel "chain,position,launch,capture,class,launch_leaf,launch_gate,capture_leaf,capture_gate,launch_clock_ps,capture_clock_ps,arrival_difference_ps,capture_clock_late_ps,clock_term_ps,hold_slack_ps,buffers,hold_buffers,hold_buffer_names"
foreach row $rows {
  set fields {}
  foreach value $row {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend fields [csv_field $value]
  }
  puts $channel [join $fields ,]
}
close $channel

if {$flop_csv_file ne ""} {
  set channel [open $flop_csv_file w]
  puts $channel "flop,chain,position,leaf,gate,clock_ps"
  foreach inst $scan_flops {
    set name [$inst getName]
    lassign [clock_source [$inst findITerm CLK]] leaf gate
    puts $channel [join [list [csv_field $name] [dict get $chain_of $name] [dict get $position_of $name] \
      [csv_field $leaf] [csv_field $gate] [format %.2f [clock_arrival $name min]]] ,]
  }
  close $channel
}

# summary by class
proc summary {label rows} {
  set count [llength $rows]
  if {$count == 0} {
    return [format "%-14s %6d" $label 0]
  }
  set differences [lmap row $rows {lindex $row 11}]
  set terms [lmap row $rows {lindex $row 13}]
  set slacks [lmap row $rows {lindex $row 14}]
  set below_zero 0
  set below_margin 0
  set holds 0
  foreach slack $slacks row $rows {
    incr below_zero [expr {$slack < 0}]
    incr below_margin [expr {$slack < $::margin}]
    incr holds [lindex $row 16]
  }
  format "%-14s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d %7d %7d" $label $count \
    [expr {[tcl::mathop::+ {*}$differences] / $count}] [tcl::mathfunc::min {*}$differences] \
    [tcl::mathfunc::max {*}$differences] [expr {[tcl::mathop::+ {*}$terms] / $count}] \
    [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / $count}] \
    $below_zero $below_margin $holds
}
puts "shift paths in $design_file: [llength $rows] on [llength $chains] chains ([join [lmap chain $chains {lindex $chain 1}] /] flip-flops), parasitics [expr {$spef_file ne {} ? $spef_file : {estimated from placement}}]"
puts "diff is the capture clock less the launch clock, both early arrivals at FF"
puts "clock is the clock term of the hold check: capture clock late, with uncertainty and CRPR, less launch clock early"
puts [format "%-14s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" class paths "diff" "min" "max" "clock" "worst" "mean" "<0" "<$margin" "hold"]
foreach class $classes {
  puts [summary $class [lsearch -all -inline -exact -index 4 $rows $class]]
}
puts [summary all $rows]

# gated and free clock pins of the scan flip-flops, by clock
set arrivals [dict create]
foreach inst $scan_flops {
  lassign [clock_source [$inst findITerm CLK]] leaf gate port
  dict lappend arrivals [list $port [expr {$gate eq "free" ? "free" : "gated"}]] [clock_arrival [$inst getName] min]
}
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  puts [format "clock %-6s %-5s scan flip-flops: %6d, early arrival mean %.1f, min %.1f, max %.1f ps" {*}$key \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
