source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics of the closed layout, one file a corner
# Without them, the routed wires are extracted here with the kit's rules.
if {[info exists ::env(ECO_SPEF_SS)] && [info exists ::env(ECO_SPEF_FF)]} {
  read_spef -corner ss $::env(ECO_SPEF_SS)
  read_spef -corner ff $::env(ECO_SPEF_FF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/10_eco_start.spef
  read_spef $::env(RESULTS_DIR)/10_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edits
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
check_placement

# Cells that moved or changed size lose the wires of their nets, so the router
# takes those nets again. A change of threshold voltage keeps the footprint and
# moves nothing, so those nets keep their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    set same_footprint [expr {[[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth]}]
    if {$location eq [lindex $now 1] && $orient eq [lindex $now 2] && $same_footprint} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
  -verbose 1

# fill and supplies
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/10_eco.spef
read_spef $::env(RESULTS_DIR)/10_eco.spef
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/10_eco.odb
write_def $::env(RESULTS_DIR)/10_eco.def
write_verilog $::env(RESULTS_DIR)/10_eco.v
