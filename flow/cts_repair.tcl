source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/7_order.odb
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clock_pins [get_pins [$inst getName]/clk]
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_opt_config -close_reachable 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# constraints for propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# setup, then hold at the fast corner with a margin
# The registers get 15 ps, 5 ps over the margin after routing, which covers the
# threshold swaps of the later setup repairs on shift paths. The memory inputs
# keep 25 ps, because their wires read up to 30 ps worse once extracted; a larger
# hold uncertainty at the memory clock pins (the SDC's 8 ps and 10 more) gives them
# that during this repair alone. The delay cells, barred by default, are let in for
# hold alone.
repair_timing -setup -setup_margin 10
set_clock_uncertainty -hold 18 $memory_clock_pins
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15
set_dont_use $delay_cells
unset_clock_uncertainty -hold $memory_clock_pins
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_checks -path_delay max -corner ss -group_path_count 1 -format end
report_worst_slack -min
report_tns
report_checks -path_delay min -corner ff -digits 1

global_connect
write_db $::env(RESULTS_DIR)/7_cts.odb
