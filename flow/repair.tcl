source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/5_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# A path that no repair can meet, such as a port-to-port path under a crossing
# bound, would otherwise stop the repair of all the others.
set_opt_config -close_reachable 1

# a buffer at every port, so that the pins see one known cell
buffer_ports -inputs -outputs
detailed_placement

# electrical rules
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
detailed_placement

# setup at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_checks -path_delay max -corner ss -group_path_count 1 -format end
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $::env(RESULTS_DIR)/6_repair.odb
write_def $::env(RESULTS_DIR)/6_repair.def
