source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 stand for the processor's grid over the block and carry the supply pins.
# They carry no signals, so they are dense: at a 21.6 um pitch the point feeds
# at the bump sites dropped 3.1% on VDD and 4.3% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.5

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing of the deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their supply pins are M4 bars across the whole width, joined to the M5 straps above.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0.5 1.08 0.5 1.08} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the kit gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_pdn.odb
