# openroad -exit -no_splash -threads 4 scripts/clock_skew.tcl, with SKEW_DEF, SKEW_SPEF,
# SKEW_CORNER (SS, TT or FF) and SKEW_DIR set; SKEW_SDC and SKEW_CLOCK default to
# constraints/func.sdc and clk
#
# SKEW_SPEF=placement estimates the wires from placement with the clock wire values
# of the tree stage. SKEW_EDIT names a Tcl file to source before the arrivals are
# read, to time a change of cells on the same wires. The tables in SKEW_DIR are
# read by scripts/clock_skew.py.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set sdc_file [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
foreach name {SKEW_DEF SKEW_SPEF SKEW_CORNER SKEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock skew: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(SKEW_CORNER)
if {$corner ni {SS TT FF}} {
  puts "clock skew: FAIL, corner $corner is not SS, TT or FF"
  exit 1
}
set estimated [expr {$::env(SKEW_SPEF) eq "placement"}]
set edit [expr {[info exists ::env(SKEW_EDIT)] ? $::env(SKEW_EDIT) : ""}]
foreach file [concat $::env(SKEW_DEF) [expr {$estimated ? {} : $::env(SKEW_SPEF)}] $sdc_file $edit] {
  if {![file exists $file]} {
    puts "clock skew: FAIL, missing $file"
    exit 1
  }
}
file mkdir $::env(SKEW_DIR)

# libraries of the corner and the layout
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(SKEW_DEF)
if {$estimated} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  read_spef $::env(SKEW_SPEF)
}

# functional constraints with propagated clocks
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
if {$estimated} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {$edit ne ""} {
  source $edit
}
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "clock skew: FAIL, no net on port $clock_name"
  exit 1
}

# Arrivals are midway between the early and the late rise, as sign-off takes
# them, so the derates of the constraints cancel.
proc timing {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "clock skew: FAIL, no timing pin $name"
    exit 1
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "clock skew: FAIL, $name has no clock arrival ($early, $late, $slew)"
      exit 1
    }
  }
  list [expr {($early + $late) / 2}] $early $late $slew
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# routed length from the wire's path points; vias add none
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  expr {$total / double($::dbu)}
}

proc wire_cap {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "clock skew: FAIL, no timing net $name"
    exit 1
  }
  expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {[$box xMin] / double($::dbu)}]
    lappend ys [expr {[$box yMin] / double($::dbu)}]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Names from the database keep the DEF's escapes, so they are compared by the
# timer's own names.
proc timer_name {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return $name
  }
  get_full_name $pin
}

# rising-edge flip-flops of the clock, as sign-off counts them
set flop_pins [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set flop_pins [get_full_name $pin] 1
  }
}
if {[dict size $flop_pins] == 0} {
  puts "clock skew: FAIL, no flip-flops on $clock_name"
  exit 1
}

# walk of the tree from the port
set tree [open $::env(SKEW_DIR)/tree_$corner.tsv w]
set sinks [open $::env(SKEW_DIR)/sinks_$corner.tsv w]
set others [open $::env(SKEW_DIR)/others_$corner.tsv w]
puts $tree [join {node kind master parent level x y in_arrival out_arrival in_slew out_slew net loads flops nodes others wire_um wire_ff hpwl_um} \t]
puts $sinks [join {sink master x y driver net arrival early late slew} \t]
puts $others [join {pin master x y driver net arrival slew} \t]

set port_arrival [lindex [timing $clock_name] 0]
set root_net [$clock_port getNet]
set queue [list [list $root_net port 0]]
set counts [dict create node 0 flop 0 other 0]
set arrivals {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net parent level
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [centre $inst] x y

    # a buffer, inverter or clock gate that drives more of the tree
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output_name "[$inst getName]/[[$candidate getMTerm] getName]"
        set output_pin [sta::find_pin $output_name]
        if {$output_pin ne "NULL" && [sta::is_clock $output_pin]} {
          set output $candidate
        }
      }
    }
    if {$output ne "" && ![[$inst getMaster] isBlock]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        puts "clock skew: FAIL, inverter $name in the tree of $clock_name; arrivals are taken on the rise alone"
        exit 1
      }
      set kind [expr {[regexp {^ICG} $master] ? "gate" : "buffer"}]
      if {$parent eq "port"} {
        set kind root
      }
      set out_net [$output getNet]
      lassign [timing $name] in_arrival - - in_slew
      lassign [timing $output_name] out_arrival - - out_slew
      set flops 0
      set nodes 0
      set other 0
      set loads 0
      foreach load [$out_net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        incr loads
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[dict exists $flop_pins [timer_name $load_name]]} {
          incr flops
        } else {
          set load_pin [sta::find_pin $load_name]
          set drives 0
          foreach candidate [[$load getInst] getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
              set candidate_pin [sta::find_pin "[[$load getInst] getName]/[[$candidate getMTerm] getName]"]
              if {$candidate_pin ne "NULL" && [sta::is_clock $candidate_pin]} {
                set drives 1
              }
            }
          }
          if {$drives && ![[[$load getInst] getMaster] isBlock]} {
            incr nodes
          } else {
            incr other
          }
        }
      }
      puts $tree [join [list [$inst getName] $kind $master $parent $level \
        [format %.2f $x] [format %.2f $y] [format %.2f $in_arrival] [format %.2f $out_arrival] \
        [format %.2f $in_slew] [format %.2f $out_slew] [$out_net getName] $loads $flops $nodes $other \
        [format %.2f [wire_length $out_net]] [format %.2f [wire_cap [$out_net getName]]] \
        [format %.2f [half_perimeter $out_net]]] \t]
      dict incr counts node
      lappend queue [list $out_net [$inst getName] [expr {$level + 1}]]
    } elseif {[dict exists $flop_pins [timer_name $name]]} {
      lassign [timing $name] arrival early late slew
      puts $sinks [join [list [regsub {/[^/]+$} [timer_name $name] ""] $master [format %.2f $x] [format %.2f $y] $parent [$net getName] \
        [format %.3f $arrival] [format %.3f $early] [format %.3f $late] [format %.2f $slew]] \t]
      lappend arrivals $arrival
      dict incr counts flop
    } else {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        lassign [timing $name] arrival - - slew
      } else {
        set arrival NA
        set slew NA
      }
      puts $others [join [list [timer_name $name] $master [format %.2f $x] [format %.2f $y] $parent [$net getName] \
        [expr {$arrival eq "NA" ? $arrival : [format %.3f $arrival]}] \
        [expr {$slew eq "NA" ? $slew : [format %.2f $slew]}]] \t]
      dict incr counts other
    }
  }
}
close $tree
close $sinks
close $others

# macros and die, for the regions
set macros [open $::env(SKEW_DIR)/macros_$corner.tsv w]
puts $macros [join {macro master x_min y_min x_max y_max} \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros [join [list [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / double($dbu)}]}]] \t]
  }
}
set die [$block getDieArea]
puts $macros [join [list die die 0 0 [format %.2f [expr {[$die xMax] / double($dbu)}]] \
  [format %.2f [expr {[$die yMax] / double($dbu)}]]] \t]
close $macros

if {[dict get $counts flop] != [dict size $flop_pins]} {
  puts "clock skew: FAIL, the walk from $clock_name reached [dict get $counts flop] of [dict size $flop_pins] flip-flops"
  exit 1
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock skew %s %s: %d flip-flops, %d tree cells, %d other loads, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, port %.1f ps" \
  $corner $clock_name [dict get $counts flop] [dict get $counts node] [dict get $counts other] \
  $low $high $mean [expr {$high - $low}] $port_arrival]
