source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# global route
# M2 and M3 carry the cells' own pins, so they are given less to the router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global routes
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
  -verbose 1

# repair on extracted wires
# Hold at the memory inputs read about 30 ps worse on extracted wires than on
# estimates, so it is repaired once more after the route.
repair_routed_timing \
  -setup_margin 5 -hold_margin 10 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(RESULTS_DIR)/8_route.odb
