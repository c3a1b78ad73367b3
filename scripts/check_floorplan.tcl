# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF set to the repaired or the final DEF
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {![file readable $def_file]} {
  puts "error: no DEF '$def_file'"
  puts "check_floorplan: FAIL"
  exit 1
}

# The outline rule applies after placement repair (CHECK_STAGE=rule), where the
# utilization is held to 56% within one point; at later stages it is recorded.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {rule final}} {
  puts "error: CHECK_STAGE is '$stage', not rule or final"
  puts "check_floorplan: FAIL"
  exit 1
}

# A Tcl error anywhere below is a failure with the same closing line.
if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
  }
  read_def $def_file

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set misses 0
  proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
  }
  set section_misses 0
  proc pass {text} {
    global misses section_misses
    if {$misses == $section_misses} {
      puts "ok: $text"
    }
    set section_misses $misses
  }
  proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
  }

  # die and utilization
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.5) > 0.002} {
    miss "die is [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, not 3:2"
  }
  pass "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
  set cell_area 0.0
  set macro_area 0.0
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend memories $inst
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$stage eq "rule"} {
    if {abs($utilization - 56.0) > 1.0} {
      miss "utilization [format %.2f $utilization]% after placement repair, target 56% (within 1 point)"
    }
    pass "utilization [format %.2f $utilization]% after placement repair"
  } else {
    puts "utilization [format %.2f $utilization]% (recorded)"
  }

  # memory row: order, orientation, pins toward the channel
  set order {u_ref u_src_v0_even u_src_v0_odd u_src_v1_even u_src_v1_odd u_src_v2_even u_src_v2_odd u_hyp_red u_hyp_black}
  set row {}
  foreach inst $memories {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 9} {
    miss "[llength $row] memories, expected 9"
  }
  set index 0
  set previous_right ""
  set previous_facing ""
  foreach entry $row {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set wrapper [lindex $order $index]
    set box [$inst getBBox]
    if {![regexp "(^|\[./\])${wrapper}\[./\]" $name]} {
      miss "memory $index from the west is $name, expected $wrapper"
    }
    if {abs([$box yMin] - [$core yMin]) > 0.5 * $dbu} {
      miss "$name is not on the south edge of the core"
    }
    set signal_x 0.0
    set signal_count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set signal_x [expr {$signal_x + [[$iterm getBBox] xMin]}]
        incr signal_count
      }
    }
    set facing [expr {$signal_x / $signal_count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    set expected_orient [expr {$index == 0 || $index % 2 == 1 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected_orient} {
      miss "$name is [$inst getOrient], expected $expected_orient"
    }
    if {$index > 0} {
      set gap [um [expr {[$box xMin] - $previous_right}]]
      if {$index % 2 == 0 && $previous_facing eq "east" && $facing eq "west"} {
        if {abs($gap - 12.0) > 1.0} {
          miss "channel west of $name is [format %.2f $gap] um, planned 12"
        }
      } elseif {$index == 1 && $previous_facing eq "east"} {
        if {$gap < 4.0 || $gap > 12.0} {
          miss "u_ref channel is [format %.2f $gap] um"
        }
      } elseif {$index % 2 == 0} {
        miss "$name and the memory west of it do not face each other"
      }
    }
    if {$index == 0 && $facing ne "east"} {
      miss "u_ref pins face $facing"
    }
    set previous_right [$box xMax]
    set previous_facing $facing
    incr index
  }
  pass "memory row checked ([llength $row] memories)"

  # keep-outs on the memories' backs
  set back [expr {2.0 * $dbu}]
  foreach inst $memories {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set left [expr {[$box xMin] - $back}]
      set right [$box xMin]
    } else {
      set left [$box xMax]
      set right [expr {[$box xMax] + $back}]
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $left && [$cell_box xMin] < $right
          && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
        miss "[$cell getName] lies in the keep-out behind [$inst getName]"
        break
      }
    }
  }
  pass "keep-outs behind the memories"

  # pins by edge
  set ref_top 0
  set hyp_top 0
  foreach inst $memories {
    if {[regexp {(^|[./])u_ref[./]} [$inst getName]]} {
      set ref_top [[$inst getBBox] yMax]
    }
    if {[regexp {(^|[./])u_hyp_} [$inst getName]]} {
      set hyp_top [expr {max($hyp_top, [[$inst getBBox] yMax])}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
      miss "pin $name is on [$layer getName]"
    }
    if {[string match tile_* $name]} {
      set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] > $ref_top}]
      set edge "west edge above u_ref"
    } elseif {[string match res_* $name]} {
      set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] > $hyp_top}]
      set edge "east edge above the hypothesis memories"
    } else {
      set ok [expr {[$box yMax] == [$die yMax]}]
      set edge "north edge"
    }
    if {!$ok} {
      miss "pin $name is not on the $edge"
    }
  }
  pass "pin edges"

  # scan chains
  proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  # loads of a net, through the buffers and inverters that repair puts on scan paths
  proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets current]
      foreach bterm [$current getBTerms] {
        lappend loads port [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        } else {
          lappend loads pin $iterm
        }
      }
    }
    return $loads
  }
  set chained 0
  set clk_lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next NULL
      foreach {kind load} [scan_loads $net] {
        if {$kind eq "port" && $load eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {$kind eq "pin" && [[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set clock [clock_port [$next findITerm CLK]]
      if {[lsearch $clocks $clock] < 0} {
        lappend clocks $clock
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      miss "scan chain $chain does not end at scan_out\[$chain\]"
    }
    set expected [expr {$chain < 7 ? "clk" : "regclk"}]
    if {$clocks ne [list $expected]} {
      miss "scan chain $chain has clocks {$clocks}, expected $expected"
    }
    if {$chain < 7} {
      lappend clk_lengths $length
    }
    incr chained $length
    puts "scan chain $chain: $length flip-flops on {$clocks}"
  }
  if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flip-flops are in chains"
  }
  set clk_lengths [lsort -integer $clk_lengths]
  if {[lindex $clk_lengths end] - [lindex $clk_lengths 0] > 1} {
    miss "clk chains are not balanced: $clk_lengths"
  }
  pass "scan chains"

  # signal layers
  set limits [open $root/signoff/mvs_engine.limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp {top_layer = "M7"} $text]} {
    miss "the limits do not set M7 as the top routing layer"
  }
  foreach script [glob $root/flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {[regexp {set_routing_layers.*-signal\s+(M\d)-(M\d)} $line -> low high]
          && ([string range $high 1 end] > 7 || [string range $low 1 end] < 1)} {
        miss "[file tail $script] routes signals on $low-$high"
      }
    }
    close $file
  }
  set file [open $def_file]
  set def [read $file]
  close $file
  set nets_start [string first "\nNETS " $def]
  set nets_end [string first "\nEND NETS" $def]
  if {$nets_start < 0 || $nets_end < $nets_start} {
    miss "no NETS section in $def_file"
  } elseif {[regexp {\m(M8|M9|Pad)\M} [string range $def $nets_start $nets_end] -> layer]} {
    miss "signal wiring on $layer"
  }
  pass "signal layers"
} message]} {
  puts "error: $message"
  puts "check_floorplan: FAIL on $def_file"
  exit 1
}

if {$misses > 0} {
  puts "check_floorplan: FAIL on $def_file ($misses misses)"
  exit 1
}
puts "check_floorplan: PASS on $def_file"
exit 0
