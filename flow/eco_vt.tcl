source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics of the closed layout
# A change of threshold voltage moves no wire, so they stay valid through the swaps.
if {[info exists ::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/10_vt_start.spef
  read_spef $::env(RESULTS_DIR)/10_vt_start.spef
}
report_worst_slack -max
report_worst_slack -min
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
set start_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# The parasitics come from OpenROAD's extraction, as sign-off's do. The worst
# setup read here was 1.2 ps under sign-off's on layout-5 and 3.6 ps over it on
# layout-6, where the router's own extraction had read up to 7 ps over. The swaps
# leave 12 ps in hand to cover that; on layout-6 this margin kept about 2 uW of
# leakage at TT against a margin of 2 ps. With SCAN_EN_FREE the scan paths are
# timed too, at the functional period.
set setup_margin 12.0
set hold_margin 5.0

set block [ord::get_db_block]
set db [ord::get_db]

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc twin {master_name flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour" name
  return $name
}

# candidates
# The clock tree keeps its cells: a slower buffer there moves insertion delay
# and skew, which the tree builder balanced. Flip-flops are candidates, since
# their clock pins differ by under 0.03 fF between flavours.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [get_full_name [sta::db_inst_to_sta [$iterm getInst]]] 1
    }
  }
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set candidates [dict create]
set start_master [dict create]
# Names are the timer's throughout: the database escapes their brackets.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  dict set start_master $name [$master getName]
  set from [flavour [$master getName]]
  if {$from in {L SL} && ![$inst isDoNotTouch] && ![dict exists $clock_cells $name]} {
    dict set candidates $name $from
  }
}
puts "vt: [dict size $candidates] LVT and SLVT cells outside the clock tree, [dict size $clock_cells] clock tree cells kept"

# worst setup slack through each cell
# Output pins carry every path through a gate; a register's data pins add its
# own setup check.
proc cell_slacks {} {
  set slacks [dict create]
  foreach pin [concat [get_pins -hierarchical -filter "direction == output" *] [all_registers -data_pins]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc swap {name flavour} {
  set inst [sta::find_instance $name]
  replace_cell $inst [twin [get_property $inst ref_name] $flavour]
}

# Each batch takes the cells with at least the threshold of slack. On each path
# that then ends under the margin, the batch's slowest cells go back until their
# estimated gain covers the shortfall, and are not tried again for that flavour.
# Reverting a cell is taken to gain a quarter of its delay; the loop times again
# and takes back more where that was too little.
proc swap_round {target thresholds} {
  global candidates setup_margin
  set rank [dict create R 0 L 1 SL 2]
  set refused [dict create]
  set swapped_total 0
  foreach threshold $thresholds {
    set slacks [cell_slacks]
    set batch [dict create]
    dict for {name from} $candidates {
      if {[dict get $rank $from] != [dict get $rank $target] + 1 || [dict exists $refused $name]} {
        continue
      }
      if {![dict exists $slacks $name] || [dict get $slacks $name] < $threshold} {
        continue
      }
      dict set batch $name $from
      swap $name $target
    }
    set taken_back 0
    while {1} {
      set ends [find_timing_paths -path_delay max -slack_max $setup_margin \
        -group_path_count 2000 -endpoint_path_count 1]
      set reverted 0
      foreach end $ends {
        set shortfall [expr {$setup_margin - [sta::time_sta_ui [$end slack]]}]
        set on_path {}
        set loads {}
        set last [sta::time_sta_ui [$end source_clk_latency]]
        foreach point [$end points] {
          set arrival [sta::time_sta_ui [$point arrival]]
          set pin [$point pin]
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $batch $name] && [get_property $pin direction] eq "output"} {
            lappend on_path [list $name [expr {$arrival - $last}]]
          }
          set last $arrival
        }
        set capture [$end target_clk_path]
        if {$capture ne "NULL" && $capture ne ""} {
          foreach pin [$capture pins] {
            if {[get_property $pin direction] eq "output"} {
              foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                lappend loads [get_full_name [get_cells -of_objects $load]]
              }
            }
          }
        }
        # Gates go back before registers: a register's clock-to-output delay is
        # the largest on most paths, but its swap saves the most leakage for
        # what it costs. A swapped register at the end changes its setup time.
        # Registers swapped on the capturing leaf of the tree lower its load,
        # and so clock the end a little earlier. They go last.
        set gates {}
        set registers {}
        foreach item [lsort -real -decreasing -index 1 $on_path] {
          set name [lindex $item 0]
          if {[dict exists $::register_cells $name]} {
            lappend registers $name
          } else {
            lappend gates $name
          }
        }
        set order [concat $gates $registers [list [get_full_name [get_cells -of_objects [$end pin]]]]]
        set gain 0.0
        foreach name [concat $order $loads] {
          if {$gain >= $shortfall} {
            break
          }
          if {![dict exists $batch $name]} {
            continue
          }
          set delay 4.0
          foreach item $on_path {
            if {[lindex $item 0] eq $name} {
              set delay [lindex $item 1]
            }
          }
          swap $name [dict get $batch $name]
          dict unset batch $name
          dict set refused $name 1
          incr reverted
          set gain [expr {$gain + 0.25 * $delay}]
        }
      }
      incr taken_back $reverted
      if {$reverted == 0} {
        break
      }
    }
    dict for {name from} $batch {
      dict set candidates $name $target
    }
    incr swapped_total [dict size $batch]
    puts [format "vt: to %s above %g ps: %d swapped, %d taken back, worst setup %.2f ps" \
      $target $threshold [dict size $batch] $taken_back [sta::worst_slack -max]]
  }
  return $swapped_total
}

# swaps
# At the typical corner LVT leaks about a tenth of SLVT, and RVT a tenth of
# LVT. Slack goes first to SLVT cells at LVT, where a small delay buys most of
# the gain, and what remains to LVT cells at RVT.
set thresholds {300 200 150 100 75 60 50 40 34 28 24}
set to_lvt [swap_round L $thresholds]
set to_rvt [swap_round R $thresholds]
puts "vt: $to_lvt cells to LVT, $to_rvt to RVT"

# electrical limits
# A weaker driver can break a slew or load limit at its net, so the drivers of
# nets that now break one go back to their start cells.
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set restored 0
while {[limit_violations] > $start_violations} {
  set report [file join $::env(RESULTS_DIR) 10_vt_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set broken 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [sta::find_pin $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      set inst [sta::find_instance $name]
      if {[dict exists $start_master $name] && [get_property $inst ref_name] ne [dict get $start_master $name]} {
        replace_cell $inst [dict get $start_master $name]
        incr broken
      }
    }
  }
  close $channel
  incr restored $broken
  if {$broken == 0} {
    break
  }
}
puts "vt: $restored cells restored for slew or load"

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# A swap slows a data path and only adds to hold slack. Should setup fail all
# the same, or hold end under its margin, resized cells and hold buffers are
# placed and their nets routed again.
set setup_now [sta::worst_slack -max]
set hold_now [sta::worst_slack -min]
if {$setup_now < min(0.0, $start_setup) || $hold_now < min($hold_margin, $start_hold)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      set same_footprint [expr {[[$db findMaster $master] getWidth] == [[$inst getMaster] getWidth]}]
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && $same_footprint} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "vt: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS_DIR)/10_vt_drc.rpt \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/10_vt_repaired.spef
  read_spef $::env(RESULTS_DIR)/10_vt_repaired.spef
  report_worst_slack -max
  report_worst_slack -min
}

# list of changed cells
set results $::env(RESULTS_DIR)
set changes [open $results/10_vt_changes.txt w]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  if {![dict exists $start_master $name]} {
    puts $changes "$name added $master"
    dict incr counts "added"
    continue
  }
  set was [dict get $start_master $name]
  if {$was ne $master} {
    puts $changes "$name $was $master"
    dict incr counts "[flavour $was] to [flavour $master]"
  }
}
close $changes
dict for {change count} $counts {
  puts "vt: $change $count"
}

# final views
write_db $results/10_vt.odb
write_def $results/10_vt.def
write_verilog $results/10_vt.v

# GDS merge
# KLayout reads the LEF paths of its technology file from the DEF's folder; the
# finishing step wrote that copy beside the start database.
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=mvs_engine \
  -rd in_def=$results/10_vt.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$results/mvs_engine.lyt \
  -rd out_file=$results/10_vt.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
