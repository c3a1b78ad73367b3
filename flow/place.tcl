source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# The cells need about 45% of the free rows. A target of 0.6 keeps each unit
# compact and leaves room beside it for repair and hold buffers.
global_placement -timing_driven -virtual_cts -density 0.60

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_checks -path_delay max -corner ss -group_path_count 1 -format end
report_tns
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
