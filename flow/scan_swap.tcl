source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer stages stay plain flip-flops
source [file join [file dirname [info script]] scan_procs.tcl]
set synchronizers [synchronizer_flops $block]
puts "synchronizer stages: [join [lsort [dict keys $synchronizers]] {, }]"

# SDFH has two more pins than DFFHQN, so each flip-flop is made anew under its name.
# Connections are all read before the first edit, because reading hierarchical
# nets after an edit costs a walk of the whole design.
proc connections_of {inst} {
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet] [$iterm getModNet]
  }
  return $connections
}

proc swap_to_scan {inst scan_master connections scan_enable} {
  set block [$inst getBlock]
  set name [$inst getName]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net modnet} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$modnet ne "NULL"} {
      $iterm connect $modnet
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# DFFHQN to SDFH of the same drive and threshold voltage
# SDFH has only QN, as DFFHQN does, so the data polarity stays and each scan stage
# inverts the shifted bit.
set swaps {}
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
    continue
  }
  if {[dict exists $synchronizers [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $name -> drive vt]} {
    if {![string match SDFH* $name]} {
      lappend unscannable "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  lappend swaps $inst $scan_master [connections_of $inst]
}
if {[llength $unscannable] > 0} {
  error "flip-flops without a scan equivalent: [join $unscannable {, }]"
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {inst scan_master connections} $swaps {
  swap_to_scan $inst $scan_master $connections $scan_enable
}
puts "scan: [expr {[llength $swaps] / 3}] flip-flops swapped to SDFH, $kept synchronizer flip-flops kept"

write_db $::env(RESULTS_DIR)/2_scan.odb
