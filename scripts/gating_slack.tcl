# sta -exit scripts/gating_slack.tcl, with GATING_NETLIST, GATING_SPEF and
# GATING_CORNER (SS or FF) set; PLATFORM_DIR defaults to the flow's platform
#
# Worst setup and hold slack of the clock gating checks, register gates and
# memory gates apart, with the constraints of the functional mode.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(GATING_CORNER)
foreach file [list $::env(GATING_NETLIST) $::env(GATING_SPEF) constraints/func.sdc] {
  if {![file exists $file]} {
    puts "gating slack: FAIL, missing $file"
    exit 1
  }
}

# The kit's libraries give timing groups on output pins, a warning for each.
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
read_verilog $::env(GATING_NETLIST)
link_design mvs_engine
read_spef $::env(GATING_SPEF)

set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# enable pins by class
set classes [dict create register {} memory {}]
foreach pin [get_pins -hierarchical *u_icg/ENA] {
  set name [get_full_name $pin]
  if {[string match *u_clock_gate.u_icg/ENA $name]} {
    dict lappend classes memory $pin
  } else {
    dict lappend classes register $pin
  }
}
if {[llength [dict get $classes register]] == 0 || [llength [dict get $classes memory]] == 0} {
  puts "gating slack: FAIL, no enable pins found"
  exit 1
}

set check [expr {$corner eq "FF" ? "min" : "max"}]
dict for {class pins} $classes {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$check eq "min" ? "slack_min" : "slack_max"}]]
    if {$slack eq "" || $slack eq "INF"} {
      puts "gating slack: FAIL, [get_full_name $pin] is not timed"
      exit 1
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "gating slack %s %s %s: %d enables, worst %.1f ps at %s" $corner \
    [expr {$check eq "min" ? "hold" : "setup"}] $class [llength $pins] $worst $worst_pin]
}
