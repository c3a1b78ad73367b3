source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_procs.tcl]

# scan flip-flops by clock
set domains [dict create clk {} regclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flip-flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# order by gate and location
# The flip-flops behind one clock gate are stitched one after another, and the
# gates' banks and the free flip-flops are visited in band order of their
# centres. The chains are ordered again by clock leaf once the tree stands.
proc stitch_order {flops} {
  set banks [dict create]
  set items {}
  foreach inst $flops {
    set gate [clock_gate [$inst findITerm CLK]]
    if {$gate eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend items [list $x $y [list $inst]]
    } else {
      dict lappend banks [$gate getName] $inst
    }
  }
  dict for {gate members} $banks {
    lassign [centre $members] x y
    lappend items [list $x $y [band_order_insts $members]]
  }
  return [concat {*}[band_order $items]]
}

# seven balanced chains on clk, one on regclk
set chains [balanced_parts [stitch_order [dict get $domains clk]] 7]
lappend chains [stitch_order [dict get $domains regclk]]

# net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch between scan_in[i] and scan_out[i]
# The scan outputs come tied low from synthesis, so each is taken off its tie cell first.
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength [lindex $chains $chain]] flip-flops"
}

# legal places for the checks that read this stage
detailed_placement
check_placement

# every supply pin on its net
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "unconnected supply pins: [lrange $unconnected 0 9]"
}

# every endpoint constrained, now that the scan inputs are driven
# The check holds scan_en at 0, as the functional mode does, because the flow
# leaves it free and its own paths unconstrained for hold repair.
set report $::env(RESULTS_DIR)/5_check_setup.rpt
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
unset_case_analysis [get_ports scan_en]
set file [open $report]
set findings [read $file]
close $file
if {[regexp -line {^Warning.*$} $findings line]} {
  error "constraints: $line (see $report)"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_checks -path_delay max -corner ss -group_path_count 1 -format end
report_tns

write_db $::env(RESULTS_DIR)/5_stitch.odb
write_def $::env(RESULTS_DIR)/5_stitch.def
write_verilog $::env(RESULTS_DIR)/5_stitch.v
