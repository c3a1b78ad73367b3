# tclsh scripts/memory_power.tcl SIGNOFF_RUN_DIR [FINAL_DEF]
package require json

set budget_mw [dict create fakeram_256x128 3.0 fakeram_256x64 2.0]

proc fail {text} {
  puts "error: $text"
  puts "memory power: FAIL"
  exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
  fail "usage: tclsh memory_power.tcl SIGNOFF_RUN_DIR \[FINAL_DEF\]"
}
lassign $argv run_dir def_file
set report_file [file join $run_dir report.json]
set instances_file [file join $run_dir power instances.tsv]
foreach file [list $report_file $instances_file {*}$def_file] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# the sign-off power check must have run and passed
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report checks power]} {
  fail "$report_file holds no power check"
}
set power [dict get $report checks power]
if {[dict get $power status] ne "pass"} {
  fail "the sign-off power check is [dict get $power status] in $report_file"
}
set macro_figure [dict get $power figures macro_power_mw value]
foreach item [dict get $power items] {
  if {[dict get $item name] eq "total"} {
    puts "sign-off power: [dict get $item text]"
  }
}

# every row of the instance report, memories kept
set channel [open $instances_file]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $instances_file: $header"
}
set memories {}
set macro_total 0.0
set rows 0
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "$instances_file line $line_number: cannot read '$line'"
  }
  lassign $fields name master internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$instances_file line $line_number: cannot read '$line'"
    }
  }
  incr rows
  if {[string match fakeram_* $master]} {
    if {![dict exists $budget_mw $master]} {
      fail "no budget for $name ($master)"
    }
    lappend memories [list $name $master $internal $switching $leakage $total]
    set macro_total [expr {$macro_total + $total * 1e3}]
  }
}
close $channel
if {[llength $memories] == 0} {
  fail "no memory instances in $instances_file"
}

# The rows must add up to the run's own macro figure, so that a stale or cut
# report is not judged.
if {abs($macro_total - $macro_figure) > 1e-3 * max(abs($macro_figure), 1e-3)} {
  fail [format "memories add up to %.4f mW, the run reports %.4f mW" $macro_total $macro_figure]
}

# memories of the layout against those of the report
if {$def_file ne ""} {
  set placed {}
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      break
    }
  }
  while {[gets $channel line] >= 0 && ![regexp {^END COMPONENTS} $line]} {
    if {[regexp {^\s*-\s+(\S+)\s+(fakeram_\w+)\s} $line -> name master]} {
      lappend placed $name
    }
  }
  close $channel
  set reported [lsort [lmap memory $memories {lindex $memory 0}]]
  if {[lsort $placed] ne $reported} {
    fail "memories in $def_file: [lsort $placed]; in the report: $reported"
  }
}

set misses 0
puts [format "%-22s %-16s %9s %9s %9s %9s %7s %s" instance macro internal switching leakage "total mW" "limit" ""]
foreach memory [lsort -index 0 $memories] {
  lassign $memory name master internal switching leakage total
  set limit [dict get $budget_mw $master]
  set total_mw [expr {$total * 1e3}]
  set verdict ok
  if {$total_mw > $limit} {
    set verdict MISS
    incr misses
  }
  puts [format "%-22s %-16s %9.4f %9.4f %9.4f %9.4f %7.1f %s" $name $master [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $total_mw $limit $verdict]
}
puts [format "%d memories, %.4f mW together, from %d instance rows" [llength $memories] $macro_total $rows]

if {$misses > 0} {
  puts "memory power: FAIL ($misses over the limit)"
  exit 1
}
puts "memory power: PASS"
