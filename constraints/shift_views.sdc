# scan enable held at its loads
# The shift constraints hold scan_en at 1 on the port. OpenSTA then blocks the
# rising clock edge at every clock gate: the kit's ICG cells carry the rise only
# on their unconditional CLK to GCLK arc, which a held test enable disables in
# favour of a conditional arc of falling edges alone. This file is read after
# the shift constraints for the timing views. It moves the constant from the
# port to the loads of the scan_en tree, at the value that the port gives each,
# and leaves the gates' test enables free, so the flip-flops still shift and the
# resets stay held as in the mode.
proc scan_enable_loads {net inverted} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $reference]} {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend loads {*}[scan_enable_loads $output [expr {$inverted ^ [string match INV* $reference]}]]
    } else {
      lappend loads [list $pin $inverted $reference]
    }
  }
  return $loads
}

set held_high {}
set held_low {}
set clock_gates 0
foreach load [scan_enable_loads [get_nets scan_en] 0] {
  lassign $load pin inverted reference
  if {[string match ICG* $reference]} {
    incr clock_gates
  } elseif {$inverted} {
    lappend held_low $pin
  } else {
    lappend held_high $pin
  }
}
if {!$clock_gates || ![llength $held_high]} {
  error "scan_en reaches $clock_gates clock gates and [llength $held_high] other loads"
}

unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $held_high
if {[llength $held_low]} {
  set_case_analysis 0 $held_low
}
