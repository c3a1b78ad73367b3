source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill
# Decap cells after routing can break spacing to the wires, so only fillers go in.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# final views
set results $::env(RESULTS_DIR)
write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v
write_sdc $results/9_final.sdc

# GDS merge
# KLayout reads the LEF paths of its technology file from the DEF's folder, so a
# copy naming them in full is written beside the DEF.
set technology [open $platform/KLayout/asap7.lyt]
set lyt [read $technology]
close $technology
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  lappend lefs $platform/lef/$memory.lef
}
set lef_files ""
foreach lef $lefs {
  append lef_files "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $lyt $lef_files lyt
set technology [open $results/mvs_engine.lyt w]
puts $technology $lyt
close $technology

set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=mvs_engine \
  -rd in_def=$results/9_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd tech_file=$results/mvs_engine.lyt \
  -rd out_file=$results/9_final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
