lassign $argv out_dir top threads
set sources [lrange $argv 3 end]

if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
}
set_thread_count $threads

# one flavour is enough for a proof of logic
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top -undefined fixed $sources

file mkdir $out_dir
synthesize -words $out_dir/words.v
write_netlist $out_dir/$top.v
