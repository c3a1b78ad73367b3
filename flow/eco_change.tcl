source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

set results $::env(RESULTS_DIR)
read_db $results/10_vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(ECO_DELTA)

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set setup_margin 5.0
set hold_margin 5.0
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

proc timing_summary {label} {
  set setup [sta::worst_slack -max -corner ss]
  set hold [sta::worst_slack -min -corner ff]
  set tns [sta::total_negative_slack -max -corner ss]
  puts [format "eco timing %s: setup at SS %.2f ps (total %.2f ps), hold at FF %.2f ps" \
    $label [expr {$setup}] [expr {$tns}] [expr {$hold}]]
  report_checks -path_delay max -corner ss -group_path_count 3 -format end
  report_checks -path_delay min -corner ff -group_path_count 3 -format end
  return [list $setup $hold]
}

# Parasitics are extracted by OpenROAD from the DEF in a session of its own, as
# sign-off extracts them. The layout tool's own extraction read the start layout
# 16 ps worse in setup.
set flow_dir [file dirname [file normalize [info script]]]
proc extract_and_read {name} {
  global results flow_dir
  write_def $results/$name.def
  exec env VIEWS_STEP=parasitics VIEWS_SOURCE=$results/$name VIEWS_DIR=$results VIEWS_SPEF=$results/$name.spef \
    openroad -exit -no_splash -threads 4 -log $results/${name}_spef.log $flow_dir/views.tcl
  read_spef $results/$name.spef
}

# start state
# Every start cell is recorded, so that the stage can show that none moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
extract_and_read 11_eco_start
lassign [timing_summary "before the change"] start_setup start_hold
set start_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: slew and capacitance violations before the change: $start_violations"

# fillers out
# They go back after the new cells are placed, where no new cell covers them.
set old_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    lappend old_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
global_route -start_incremental
remove_fillers

# nets of the patch
proc rvt_master {name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_} $name -> drive]} {
    set scan [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_R]
    if {$scan eq "NULL"} {
      set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    }
    return $scan
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t_R} name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no RVT master $name"
  }
  return $master
}

set new_net_objects [dict create]
foreach name $eco_new_nets {
  dict set new_net_objects $name [odb::dbNet_create $block $name]
}

# An input port's net feeds only its port buffer, so a new load goes on the
# buffer's output. A net named by a load is the one on that pin before any
# pin moves.
set tie_count 0
set added_cells [dict create]
proc net_of {kind target} {
  global block new_net_objects tie_count added_cells
  switch -- $kind {
    new {
      return [dict get $new_net_objects $target]
    }
    pin -
    load {
      lassign $target inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "driver $inst_name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "driver $inst_name/$pin has no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $target] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y]
      }
      return $net
    }
    const0 -
    const1 {
      set master [expr {$kind eq "const0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
      set name "eco_tie_[incr tie_count]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      dict set added_cells $name $tie
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [expr {$kind eq "const0" ? "L" : "H"}]] connect $net
      return $net
    }
  }
  error "unknown net kind $kind"
}

# new cells
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach cell $eco_new_cells {
  lassign $cell name master_name connections
  set master [rvt_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  dict set added_cells $name $inst
  foreach connection $connections {
    lassign $connection pin kind target
    set net [net_of $kind $target]
    if {[string match "*dbITerm*" $net]} {
      set net [$net getNet]
    }
    [$inst findITerm $pin] connect $net
  }
  if {[string match SDFH* [$master getName]]} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
}

# reconnected pins
# Each old net that loses a load is kept to sweep the logic it leaves dead.
set old_nets {}
foreach item $eco_reconnected {
  lassign $item inst_name pin kind target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "reconnected cell $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  set net [net_of $kind $target]
  if {[string match "*dbITerm*" $net]} {
    set net [$net getNet]
  }
  $iterm connect $net
}

# dead logic
# The patch's reference lists the cells it swept; the layout may also hold
# repair buffers between them, which go the same way.
set removed_cells [dict create]
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
proc remove_cell {inst} {
  global removed_cells
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict set removed_cells [$inst getName] [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  return $inputs
}
set pending $old_nets
foreach name $eco_removed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  # a net may be listed twice and already be gone
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    lappend pending {*}[remove_cell $inst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $eco_removed_cells {
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name of the patch's sweep still drives logic in the layout"
  }
}
puts "eco: [dict size $added_cells] cells added, [dict size $removed_cells] removed as dead logic"

# first places
# Each new cell starts at the mean of the pins it connects to, found again a few
# times so that chains of new cells settle between their ends.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set position [dict create]
dict for {name inst} $added_cells {
  dict set position $name {}
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $added_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $added_cells $other_name]} {
          set point [dict get $position $other_name]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [inst_centre $other_inst]
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $added_cells {
  set point [dict get $position $name]
  if {$point eq {}} {
    error "new cell $name connects to nothing placed"
  }
  set x [expr {int([lindex $point 0] / $site_width) * $site_width}]
  set y [expr {int([lindex $point 1] / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places
# Start cells are locked, so only the new cells move, into the nearest gaps.
proc legalize_new {} {
  global block start_cells
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name inst} $status {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# clock leaves
# A new register takes its clock from the nearest ungated leaf buffer of its own
# tree that has room: at most two new registers a leaf, and no leaf with more
# sinks than the largest free leaf of either tree already drives, to keep its
# slew. The regclk leaves are driven by buffers at least as strong as the clk
# leaves' and are nearly as full, so the clk bound serves them too.
proc gated_path {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}
set leaves {}
set largest_leaf [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    } else {
      incr buffers
    }
  }
  set clock [clock_port $driver]
  if {$sinks == 0 || $buffers > 0 || $clock ni {clk regclk} || [gated_path $net]} {
    continue
  }
  lappend leaves [list $net [inst_centre [$driver getInst]] $sinks $clock]
  if {![dict exists $largest_leaf $clock] || [dict get $largest_leaf $clock] < $sinks} {
    dict set largest_leaf $clock $sinks
  }
}
set leaf_bound 0
dict for {clock sinks} $largest_leaf {
  puts "eco: [llength [lsearch -all -index 3 $leaves $clock]] ungated $clock leaves, the largest with $sinks flip-flops"
  set leaf_bound [expr {max($leaf_bound, $sinks)}]
}
set leaf_added [dict create]
set clock_of_flop [dict create]
foreach item $eco_clock_pins {
  lassign $item flop_name pin clock
  set flop [dict get $added_cells $flop_name]
  if {![dict exists $largest_leaf $clock]} {
    error "[$flop getName] is clocked by $clock, which has no free leaf"
  }
  dict set clock_of_flop $flop_name $clock
  lassign [inst_centre $flop] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net point sinks leaf_clock
    if {$leaf_clock ne $clock} {
      continue
    }
    set added [expr {[dict exists $leaf_added [$net getName]] ? [dict get $leaf_added [$net getName]] : 0}]
    if {$added >= 2 || $sinks + $added + 1 > $leaf_bound} {
      continue
    }
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no $clock leaf has room for [$flop getName]"
  }
  [$flop findITerm $pin] connect $best
  dict incr leaf_added [$best getName]
  puts [format "eco: %s on %s leaf %s, %.1f um from its buffer" [$flop getName] $clock [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
foreach flop $new_flops {
  if {![dict exists $clock_of_flop [$flop getName]]} {
    error "scan flip-flop [$flop getName] has no clock pin in the patch"
  }
  if {[dict get $clock_of_flop [$flop getName]] ne "clk"} {
    error "scan flip-flop [$flop getName] is not on clk, and only the clk chains take new flip-flops"
  }
}

# scan chains
# Each clk chain is traced from its scan input. A new flip-flop goes in where
# its chain passes closest, between two neighbours, and the additions are
# shared so that the seven lengths stay within one of each other.
proc next_scan_pin {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set pins [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    lappend flops $inst
    set pins [next_scan_pin [[$inst findITerm QN] getNet]]
  }
  if {[llength $pins] > 1} {
    error "scan chain $chain forks after [[lindex $flops end] getName]"
  }
  lappend chains $flops
}
set total [llength $new_flops]
foreach flops $chains {
  incr total [llength $flops]
}
set floor_length [expr {$total / 7}]
set long_chains [expr {$total % 7}]
set by_length {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend by_length [list $chain [llength [lindex $chains $chain]]]
}
set quota [dict create]
set rank 0
foreach item [lsort -integer -decreasing -index 1 $by_length] {
  lassign $item chain length
  set target [expr {$floor_length + ($rank < $long_chains ? 1 : 0)}]
  dict set quota $chain [expr {$target - $length}]
  if {$target - $length < 0} {
    puts "eco: chain lengths [lmap item $by_length {lindex $item 1}], balanced $floor_length"
    error "scan chain $chain is already longer than its balanced length"
  }
  incr rank
}
puts "eco: chain additions [dict values $quota] for lengths [lmap item $by_length {lindex $item 1}]"

# candidate insertions, cheapest detour first
# A new flip-flop is clocked from a free leaf, so it goes only between two
# neighbours on free leaves too. Next to a gated flip-flop, whose clock comes
# later, the shift path would need hold buffers.
set free_flops [dict create]
foreach flops $chains {
  foreach inst $flops {
    if {[clock_gate [$inst findITerm CLK]] eq "NULL"} {
      dict set free_flops [$inst getName] 1
    }
  }
}
set offers {}
foreach flop $new_flops {
  lassign [inst_centre $flop] x y
  for {set chain 0} {$chain < 7} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {![dict exists $free_flops [[lindex $flops [expr {$index - 1}]] getName]]
          || ![dict exists $free_flops [[lindex $flops $index] getName]]} {
        continue
      }
      lassign [inst_centre [lindex $flops [expr {$index - 1}]]] ax ay
      lassign [inst_centre [lindex $flops $index]] bx by
      set detour [expr {abs($x - $ax) + abs($y - $ay) + abs($x - $bx) + abs($y - $by) - abs($ax - $bx) - abs($ay - $by)}]
      lappend offers [list $detour [$flop getName] $chain $index]
    }
  }
}
set placed_flops [dict create]
set used_gaps [dict create]
foreach offer [lsort -real -index 0 $offers] {
  lassign $offer detour flop_name chain index
  if {[dict exists $placed_flops $flop_name] || [dict get $quota $chain] == 0 || [dict exists $used_gaps "$chain $index"]} {
    continue
  }
  dict set placed_flops $flop_name [list $chain $index $detour]
  dict set used_gaps "$chain $index" 1
  dict incr quota $chain -1
}
dict for {chain left} $quota {
  if {$left != 0} {
    error "scan chain $chain still needs $left flip-flops"
  }
}
dict for {flop_name item} $placed_flops {
  lassign $item chain index detour
  set flop [$block findInst $flop_name]
  set next [lindex [lindex $chains $chain] $index]
  set scan_pin [$next findITerm SI]
  set net [$scan_pin getNet]
  $scan_pin disconnect
  [$flop findITerm SI] connect $net
  # SDFH has only QN, so the next stage shifts from the functional output
  set link [[$flop findITerm QN] getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block "${flop_name}_scan"]
    [$flop findITerm QN] connect $link
  }
  $scan_pin connect $link
  puts [format "eco: %s into scan chain %d before %s, %.1f um of detour" $flop_name $chain [$next getName] \
    [expr {$detour / 1000.0}]]
}
for {set chain 0} {$chain < 7} {incr chain} {
  set length [llength [lindex $chains $chain]]
  dict for {flop_name item} $placed_flops {
    if {[lindex $item 0] == $chain} {
      incr length
    }
  }
  puts "eco: scan chain $chain holds $length flip-flops"
}

# hold padding
# Each endpoint under the margin takes a buffer in front of its pin, placed at
# the pin, until the estimate meets the margin or five buffers are in.
set hold_buffers 0
proc pad_hold {margin} {
  global block hold_buffers
  for {set round 0} {$round < 5} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 500 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      incr hold_buffers
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    }
    puts "eco: round [expr {$round + 1}] of hold padding, [llength $pins] endpoints under $margin ps"
  }
}

# route the change
proc touched_nets {} {
  global block start_cells
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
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
  return $touched
}
proc route_change {extra_nets label} {
  global results
  set touched [touched_nets]
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again ($label)"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $results/11_eco_${label}_drc.rpt \
    -verbose 1
}
set changed_nets $old_nets
foreach item $eco_reconnected {
  set inst [$block findInst [lindex $item 0]]
  lappend changed_nets [[$inst findITerm [lindex $item 1]] getNet]
}
dict for {flop_name item} $placed_flops {
  set flop [$block findInst $flop_name]
  lappend changed_nets [[$flop findITerm SI] getNet] [[$flop findITerm CLK] getNet]
}
set live_nets {}
foreach net $changed_nets {
  if {![catch {$net getName}]} {
    lappend live_nets $net
  }
}
route_change $live_nets change
extract_and_read 11_eco_routed
lassign [timing_summary "after the change"] routed_setup routed_hold

# repair
# The added loads and the router's moves reach unchanged paths too, so every
# endpoint under its margin is repaired, by threshold-voltage swaps and buffers
# only. A resized cell would change its footprint, and no start cell may move.
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
report_check_types -max_slew -max_capacitance -violators
if {$routed_setup < $setup_margin || $routed_hold < $hold_margin || [limit_violations] > $start_violations} {
  global_route -start_incremental

  # A new load on a scan or functional net can break its slew limit. Start
  # cells keep their masters, so only buffers mend it.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,buffer" -skip_buffer_removal
  # hold repair also resizes, so start cells are held to their masters for it
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # The repair also pads endpoints that it finds too narrow for coupling,
  # whatever their slack, unless its margin is under 0; the endpoints under the
  # stage's own margin then get delay buffers one by one.
  repair_timing -hold -hold_margin -0.01 -skip_buffer_removal
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  pad_hold $hold_margin
  legalize_new
  route_change {} repair
  extract_and_read 11_eco_repaired
  timing_summary "after repair"
}

# second round
# Hold read on extracted wires can still sit under the margin at a few
# endpoints; they get buffers, and the route follows again.
if {[sta::worst_slack -min -corner ff] < $hold_margin} {
  global_route -start_incremental
  pad_hold $hold_margin
  legalize_new
  route_change {} hold
  extract_and_read 11_eco_hold
  timing_summary "after the second round"
}

# fillers back
# A start filler returns under its own name wherever no new cell covers it, and
# new fillers close the remaining gaps.
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_boxes [$inst getBBox]
  }
}
set fillers_removed {}
foreach filler $old_fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend fillers_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# final timing
extract_and_read 11_eco
lassign [timing_summary "final"] final_setup final_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: slew and capacitance violations at the end: [limit_violations]"
foreach item $eco_clock_pins {
  lassign $item flop_name clock_pin
  set pin [get_full_name [sta::db_inst_to_sta [$block findInst $flop_name]]]/$clock_pin
  puts [format "eco: clock slew at %s %.2f ps at SS" $pin [get_property [get_pins $pin] slew_max]]
}

# changes against the start
set changes [open $results/11_eco_changes.txt w]
set counts [dict create added 0 removed 0 moved 0 replaced 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name $master"
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] was location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    puts $changes "moved $name"
    dict incr counts moved
  }
  if {$was ne $master} {
    puts $changes "replaced $name $was $master"
    dict incr counts replaced
  }
}
dict for {name item} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "removed $name [lindex $item 0]"
    dict incr counts removed
  }
}
close $changes
puts "eco: changes against the start: $counts, fillers covered [llength $fillers_removed]"
if {[dict get $counts moved] > 0} {
  error "start cells moved"
}

# final views
write_db $results/11_eco.odb
write_def $results/11_eco.def
write_verilog $results/11_eco.v
write_sdc $results/11_eco.sdc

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
  -rd in_def=$results/11_eco.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$results/mvs_engine.lyt \
  -rd out_file=$results/11_eco.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
