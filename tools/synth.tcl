lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set top mvs_engine

if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set_thread_count $threads

# slow corner libraries, LVT first for flops and clock buffers, memories last
foreach flavour {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# wires of the process
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# cells the flow cannot use
# DFFHQx4 and the falling-edge flops have no scan twin, scan flops and latches are placed by the layout
# scripts or not at all, and the sub-unit drives have no pin access on the platform.
set_dont_use {
  DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

# flip-flops in LVT alone, as the clock tree's buffers
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers kept by name and polarity for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Values that the language leaves open are fixed as the design is read, which
# the word-level reference for equivalence needs.
read_rtl -top $top -undefined fixed $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The estimate times paths from scan_en in spite of its case analysis, and the
# reset gating behind it then sets the whole clock out of reach.
set_false_path -from [get_ports scan_en]

# The bounds on the asynchronous resets, timed through the synchronizers' clear
# pins, also set the clock out of reach in the estimate, which then aims at
# 1.29 ns. These paths are a few gates long, and the layout and sign-off time
# them under the bounds of the constraints.
set_false_path -from [get_ports {rst_n reg_rst_n}]

# Analysis only: every enable becomes a clock gate, so that a run of the
# workload on this netlist gives each enable's share of loading cycles.
if {[info exists ::env(GATING_ANALYSIS)] && $::env(GATING_ANALYSIS)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 1
}

file mkdir $out_dir
synthesize -stages $out_dir/stages -words $out_dir/words.v

report_results > $out_dir/results.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_checks -path_count 1000 -group_path_count 1000 -format end > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
