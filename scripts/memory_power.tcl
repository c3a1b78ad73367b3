# inputs
set design_file $::env(POWER_DESIGN)
set activity_file $::env(POWER_ACTIVITY)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "mvs_engine_tb/dut"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach file [list $design_file $activity_file $sdc_file] {
  if {![file exists $file]} {
    puts "error: missing $file"
    exit 1
  }
}

# typical corner of every flavour, memories last
foreach flavour {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# placed design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
    fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
  }
  read_def $design_file
}
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# activity of the workload
read_saif -scope $scope $activity_file
sta::with_output_to_variable annotation {
  report_activity_annotation
}
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
  puts "error: pins without activity from $activity_file"
  exit 1
}

# memories against their budgets
set budget_mw [dict create fakeram_256x128 3.0 fakeram_256x64 2.0]
set block [ord::get_db_block]
set corner [sta::cmd_scene]
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $budget_mw $master]} {
    lappend memories [list [$inst getName] $master]
  }
}
if {[llength $memories] == 0} {
  puts "error: no memory instances in $design_file"
  exit 1
}

set misses 0
set memory_total 0.0
set budget_total 0.0
puts ""
puts [format "%-28s %-16s %9s %9s %9s %9s %9s %8s %s" instance macro "clk MHz" internal switching leakage total budget ""]
foreach memory [lsort -index 0 $memories] {
  lassign $memory name master
  set sta_inst [sta::find_instance $name]
  lassign [sta::instance_power $sta_inst $corner] internal switching leakage total
  set clock_activity [lindex [get_property [get_pins -of_objects [get_cells $name] -filter "name == clk"] activity] 0]
  if {$clock_activity <= 0.0} {
    puts "error: $name has a clock without activity"
    exit 1
  }
  set budget [dict get $budget_mw $master]
  set total_mw [expr {$total * 1e3}]
  set memory_total [expr {$memory_total + $total_mw}]
  set budget_total [expr {$budget_total + $budget}]
  set verdict ok
  if {$total_mw > $budget} {
    set verdict MISS
    incr misses
  }
  puts [format "%-28s %-16s %9.1f %9.3f %9.3f %9.3f %9.3f %8.1f %s" $name $master [expr {$clock_activity / 2e6}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $total_mw $budget $verdict]
}
puts [format "%-28s %-16s %9s %9s %9s %9s %9.3f %8.1f %s" "memories" "" "" "" "" "" $memory_total $budget_total \
  [expr {$memory_total > $budget_total ? "MISS" : "ok"}]]
if {$memory_total > $budget_total} {
  incr misses
}

# whole design, and its density over the die
puts ""
report_power
lassign [sta::design_power $corner] internal switching leakage total
set die [$block getDieArea]
set die_mm2 [expr {double([$die dx]) * [$die dy] / pow([$block getDefUnits], 2) / 1e6}]
puts [format "design power %.3f mW (internal %.3f, switching %.3f, leakage %.3f) over %.4f mm2: %.3f W/mm2" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  $die_mm2 [expr {$total / $die_mm2}]]

if {$misses > 0} {
  puts "memory power: $misses over budget"
  exit 1
}
puts "memory power: every memory within budget"
