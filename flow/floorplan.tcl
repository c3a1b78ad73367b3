source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design -hier mvs_engine
read_sdc $::env(SDC_FILE)

# die and core
# The outline is sized at 56% utilization of the placed design with scan
# flip-flops, after placement repair and before the clock tree, memories and taps
# included. At that stage release 1.1 held 11,076.3 um2 of cells, 212.2 um2 of
# taps and 11,938.1 um2 of memories, 23,226.6 um2 in all, so the core must hold
# 23,226.6 / 0.56 = 41,476 um2.
# With rows of 0.27 um and a margin of 1.62 um at the sides and 1.08 um at the
# bottom and top, a 3:2 die of n rows has a core of 0.405 n by 0.27 n um, and n
# must be even for a whole number of sites. The least such n is 616:
# core 4620 sites x 0.054 = 249.48 um by 616 rows x 0.27 = 166.32 um, 41,494 um2
# (55.98%), die 252.72 x 168.48 um (42,578 um2)
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 252.72 168.48} \
  -core_area {1.62 1.08 251.10 167.40}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# memories by master, named by their wrapper
set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram_* [$master getName]]} {
    foreach wrapper {u_ref u_src_v0_even u_src_v0_odd u_src_v1_even u_src_v1_odd u_src_v2_even u_src_v2_odd u_hyp_red u_hyp_black} {
      if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
        dict set memories $wrapper $inst
      }
    }
  }
}
if {[dict size $memories] != 9} {
  error "expected nine memories, found [dict size $memories]: [dict keys $memories]"
}

# memory row along the south edge
# The memories' pins lie on their west edge in R0, so MY turns them east. Each pair
# faces across its channel, u_ref faces east into a narrower one, and the backs
# share what is left of the core width.
set pair_channel 12.0
set ref_channel 8.0
set row_width 0.0
dict for {wrapper inst} $memories {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set back_gap [expr {($core_right - $core_left - $row_width - 4 * $pair_channel - $ref_channel) / 3.0}]
puts "memory row: channels $pair_channel um, u_ref channel $ref_channel um, back to back [format %.3f $back_gap] um"

set x $core_left
foreach {wrapper orientation gap} [list \
    u_ref MY $ref_channel \
    u_src_v0_even MY $pair_channel u_src_v0_odd R0 $back_gap \
    u_src_v1_even MY $pair_channel u_src_v1_odd R0 $back_gap \
    u_src_v2_even MY $pair_channel u_src_v2_odd R0 $back_gap \
    u_hyp_red MY $pair_channel u_hyp_black R0 0] {
  set inst [dict get $memories $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x [expr {[$box xMax] / double($dbu) + $gap}]
}

# rows, cut 0.5 um from the memories' pin sides
cut_rows -halo_width_x 0.5 -halo_width_y 1.08 -row_min_width 5

# keep-outs on the memories' backs
# cut_rows keeps the same margin on every side, so rows that reach into a back
# keep-out are made anew without that part, and a placement blockage covers it.
set back_halo [expr {round(2.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts {}
dict for {wrapper inst} $memories {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {max([$box xMin] - $back_halo, [$core xMin])}]
    set right [$box xMin]
  } else {
    set left [$box xMax]
    set right [expr {min([$box xMax] + $back_halo, [$core xMax])}]
  }
  if {$right - $left >= $site_width} {
    odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
    lappend keepouts [list $left [$box yMin] $right [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || $row_right <= $left || $row_left >= $right} {
      continue
    }
    if {$row_left >= $left} {
      set row_left [expr {[$core xMin] + int(ceil(double($right - [$core xMin]) / $site_width)) * $site_width}]
    } else {
      set row_right [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    }
  }
  if {$row_left != [$box xMin] || $row_right != [$box xMax]} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($row_right - $row_left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $row_left $y $orient HORIZONTAL $sites $site_width
    }
  }
}

# taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 1.08 -row_min_width 5

# pins by edge
set ref_box [[dict get $memories u_ref] getBBox]
set hyp_box [[dict get $memories u_hyp_black] getBBox]
set tile_bottom [expr {[$ref_box yMax] / double($dbu) + 2.0}]
set res_bottom [expr {[$hyp_box yMax] / double($dbu) + 2.0}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set_io_pin_constraint -pin_names {tile_*} -region left:$tile_bottom-[expr {$die_top - 2.0}]
set_io_pin_constraint -pin_names {res_*} -region right:$res_bottom-[expr {$die_top - 2.0}]
set_io_pin_constraint -pin_names {reg_* clk regclk rst_n scan_*} -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# signal layers
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(RESULTS_DIR)/1_floorplan.odb
