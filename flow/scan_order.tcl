source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/7_tree.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_procs.tcl]

# Chains stitched by location join flip-flops on different leaves of the tree,
# or under different clock gates, and hold repair then pays for the difference
# in clock arrival. Now that the leaves are known, each chain is ordered again
# so that neighbours share a leaf wherever the leaf holds enough flip-flops.

# class of a shift path by the leaves and gates of its two flip-flops
proc leaf_class {launch capture} {
  set launch_leaf [[$launch findITerm CLK] getNet]
  set capture_leaf [[$capture findITerm CLK] getNet]
  set launch_gate [clock_gate [$launch findITerm CLK]]
  set capture_gate [clock_gate [$capture findITerm CLK]]
  if {$launch_leaf eq $capture_leaf} {
    return "same leaf"
  }
  if {$launch_gate ne "NULL" && $capture_gate ne "NULL"} {
    return [expr {$launch_gate eq $capture_gate ? "leaves under one gate" : "different gates"}]
  }
  if {$launch_gate ne "NULL"} {
    return "gated to free"
  }
  if {$capture_gate ne "NULL"} {
    return "free to gated"
  }
  return "free leaves"
}

proc class_table {title pairs} {
  set counts [dict create]
  foreach class {"same leaf" "leaves under one gate" "gated to free" "free to gated" "different gates" "free leaves"} {
    dict set counts $class 0
  }
  foreach {launch capture} $pairs {
    dict incr counts [leaf_class $launch $capture]
  }
  puts "chain neighbours $title:"
  dict for {class count} $counts {
    puts [format "  %-24s %6d" $class $count]
  }
}

# chains as stitched
# Each chain starts on the net behind its scan_in buffer and ends at the pin
# that feeds scan_out, a port buffer's input or the port itself.
set starts {}
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first NULL
  while {$first eq "NULL"} {
    set next_net NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next_net [[$inst findITerm Y] getNet]
      }
    }
    if {$first eq "NULL"} {
      if {$next_net eq "NULL"} {
        error "scan_in\[$chain\] reaches no scan flip-flop"
      }
      set net $next_net
    }
  }
  lappend starts $net

  # Repair may hang the port's path on a functional inverter, so the walk
  # stops at the first net that also has other loads.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set end $scan_out
  set net [$scan_out getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName]"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      break
    }
    set end [$inst findITerm A]
    set net [$end getNet]
  }
  lappend ends $end

  puts "scan chain $chain starts at [$first getName]"
}

# scan flip-flops by clock, and their present neighbours
set domains [dict create clk {} regclk {}]
set old_pairs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  set launch [register_behind [$inst findITerm SI]]
  if {$launch ne "NULL"} {
    lappend old_pairs $launch $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan flip-flops on clocks [dict keys $domains]"
}
class_table "as stitched" $old_pairs

# order by leaf
# A leaf's flip-flops are stitched one after another, the leaves behind one gate
# are visited together, and the gates' banks and the free leaves go in band order
# of their centres.
proc leaf_order {flops} {
  set leaf_flops [dict create]
  set gate_leaves [dict create]
  set free_leaves {}
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    set leaf [[$pin getNet] getName]
    if {![dict exists $leaf_flops $leaf]} {
      set gate [clock_gate $pin]
      if {$gate eq "NULL"} {
        lappend free_leaves $leaf
      } else {
        dict lappend gate_leaves [$gate getName] $leaf
      }
    }
    dict lappend leaf_flops $leaf $inst
  }
  set items {}
  foreach leaf $free_leaves {
    set members [dict get $leaf_flops $leaf]
    lassign [centre $members] x y
    lappend items [list $x $y [band_order_insts $members]]
  }
  dict for {gate leaves} $gate_leaves {
    set bank {}
    set leaf_items {}
    foreach leaf $leaves {
      set members [dict get $leaf_flops $leaf]
      lassign [centre $members] x y
      lappend leaf_items [list $x $y [band_order_insts $members]]
      lappend bank {*}$members
    }
    lassign [centre $bank] x y
    lappend items [list $x $y [concat {*}[band_order $leaf_items]]]
  }
  puts "[llength $flops] flip-flops on [dict size $leaf_flops] leaves, [llength $free_leaves] of them free, behind [dict size $gate_leaves] gates"
  return [concat {*}[band_order $items]]
}

set chains [balanced_parts [leaf_order [dict get $domains clk]] 7]
lappend chains [leaf_order [dict get $domains regclk]]

# scan inputs off their nets
# A buffer that repair put on a scan path alone is then left without loads, and
# is removed with its net.
set freed {}
foreach inst [concat {*}$chains] {
  set pin [$inst findITerm SI]
  lappend freed [$pin getNet]
  $pin disconnect
}
set removed 0
while {[llength $freed] > 0} {
  set freed [lassign $freed net]
  if {$net eq "NULL" || [lsearch -exact $starts $net] >= 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend freed $input_net
}
puts "scan path buffers removed: $removed"

# stitch in the new order
set new_pairs {}
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [lindex $starts $chain]
  set last NULL
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    if {$last ne "NULL"} {
      lappend new_pairs $last $inst
    }
    set last $inst
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set end [lindex $ends $chain]
  $end disconnect
  $end connect $previous
  puts "scan chain $chain: [llength [lindex $chains $chain]] flip-flops"
}
class_table "by leaf" $new_pairs

# electrical rules on the changed scan paths
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

global_connect
write_db $::env(RESULTS_DIR)/7_order.odb
