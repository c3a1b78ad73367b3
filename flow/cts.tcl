source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/6_repair.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# A path that no repair can meet, such as a port-to-port path under a crossing
# bound, would otherwise stop the repair of all the others.
set_opt_config -close_reachable 1

set block [ord::get_db_block]

# memories off the tree
# The tree builder would give the memories a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off until the register tree
# stands, so each memory's clock gate sits on it as an ordinary sink. The gate
# drives the memory's 25 fF clock pin alone, and an x1 gate leaves a slew of
# nearly 400 ps there at the slow corner, so it is made an ICGx8DC (about 40 ps).
set db [ord::get_db]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [regexp {^ICGx[0-9]+_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> vt]} {
      $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_$vt]
    }
  }
  lappend memory_clocks $pin $net
  $pin disconnect
}

# clock trees for clk and regclk
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -max_skew 30

foreach {pin net} $memory_clocks {
  $pin connect $net
}

# memory clock gates one level up
# On a leaf of the register tree, a memory's clock gate added its own delay and
# clocked the memory 10 to 25 ps after the registers that drive it, which every
# memory input then paid for in hold buffers. Each gate is moved to the net that
# drives its leaf buffer, so the memory is clocked with those registers. This
# takes about 15 ps of setup from the memory inputs, where the source memories'
# address pins keep over 250 ps.
foreach {pin net} $memory_clocks {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    set leaf_net [$gate_clock getNet]
    foreach leaf_pin [$leaf_net getITerms] {
      set leaf [$leaf_pin getInst]
      if {[$leaf_pin isOutputSignal] && [regexp {^BUF} [[$leaf getMaster] getName]]} {
        set upper_net [[$leaf findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper_net
        puts "[[$driver getInst] getName]: clock from [$upper_net getName], was [$leaf_net getName]"
      }
    }
  }
}

global_connect
write_db $::env(RESULTS_DIR)/7_tree.odb
