# sta -no_splash -exit scripts/grade_gap.tcl from the top of the repository, with GAP_NETLIST,
# GAP_SPEF, GAP_OUT (a folder) and CLK_PERIOD_PS set; PLATFORM_DIR defaults to the flow's platform
proc fail {message} {
  puts "grade gap: FAIL, $message"
  exit 1
}

foreach name {GAP_NETLIST GAP_SPEF GAP_OUT CLK_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$memory.lib
}
foreach file [list $::env(GAP_NETLIST) $::env(GAP_SPEF) constraints/func.sdc {*}$libraries] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set out $::env(GAP_OUT)
file mkdir $out

# endpoint unit and path class
# A generate scope (g_lane[0]) is named together with the instance inside it.
proc unit_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ports
  }
  set parts [split [string range $name 0 $slash-1] .]
  if {[llength $parts] == 1} {
    return top
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set ref [get_property [$pin instance] ref_name]
  if {$ref in {fakeram_256x128 fakeram_256x64}} {
    return memory
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return cell
}

# path classes, by the check and then by the ends
set classes {register-register input-register register-output input-output into-memory from-memory gating-enable bounded}
proc class_of {end start_pin end_pin} {
  if {[$end is_path_delay]} {
    return bounded
  }
  set to [kind_of $end_pin]
  if {[$end is_gated_clock] || $to eq "gate"} {
    return gating-enable
  }
  if {$to eq "memory"} {
    return into-memory
  }
  set from [kind_of $start_pin]
  if {$from eq "memory"} {
    return from-memory
  }
  if {$from eq "port"} {
    return [expr {$to eq "port" ? "input-output" : "input-register"}]
  }
  if {$to eq "port"} {
    return register-output
  }
  return register-register
}

proc csv {values} {
  join [lmap value $values {
    expr {[regexp {[",]} $value] ? "\"[string map {\" \"\"} $value]\"" : $value}
  }] ,
}

proc ps {value} {
  format %.1f $value
}

proc share {count} {
  format "%.1f%%" [expr {100.0 * $count / $::logic}]
}

# data path of one report
# The launch is the time at the first pin of the path: the clock pin of a register
# or memory, or an input port after its external delay. An arc whose two pins are on
# one instance is a cell delay and any other step a wire delay. The driving cell of
# an input port counts as a cell, but not as a level.
proc read_report {text} {
  set section header
  set started 0
  set first ""
  set previous ""
  set cell_delay 0.0
  set net_delay 0.0
  set levels 0
  set fanout 0
  set lines 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    incr lines
    if {[regexp {^Warning \d+: } $line]} {
      if {$line ni $::report_warnings} {
        lappend ::report_warnings $line
      }
      continue
    }
    switch $section {
      header {
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line] || [regexp {^\s+\(.*\)$} $line]} {
          continue
        }
        if {[regexp {^Fanout\s+Delay\s+Time\s+Description$} $line]} {
          set section data
          continue
        }
      }
      data {
        if {[regexp {^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \(([^()]+)\)$} $line -> count delay time pin cell]} {
          set slash [string last / $pin]
          set instance [expr {$slash < 0 ? "" : [string range $pin 0 $slash-1]}]
          if {!$started} {
            set started 1
            set first $instance
            set launch [expr {$time - $delay}]
            if {$cell eq "in"} {
              set cell_delay [expr {$cell_delay + $delay}]
            } else {
              set net_delay [expr {$net_delay + $delay}]
            }
          } elseif {$instance ne "" && $instance eq $previous} {
            set cell_delay [expr {$cell_delay + $delay}]
            if {$instance ne $first} {
              incr levels
            }
          } else {
            set net_delay [expr {$net_delay + $delay}]
          }
          if {$count ne "" && $count > $fanout} {
            set fanout $count
          }
          set previous $instance
          continue
        }
        if {!$started && [regexp {^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+([v^]\s+)?(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|input external delay)$} $line]} {
          continue
        }
        if {$started && [regexp {^\s+(-?\d+\.\d+)\s+data arrival time$} $line -> arrival]} {
          set section required
          continue
        }
      }
      required {
        if {[regexp {^\s+(-?\d+\.\d+)\s+data required time$} $line -> required]} {
          continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$} $line -> slack]} {
          set section done
          continue
        }
        if {[regexp {^\s+-?\d+\.\d+\s+(-?\d+\.\d+\s+\S.*|data arrival time|[v^] \S+ \([^()]+\))$} $line]} {
          continue
        }
      }
    }
    error "unparsed report line: $line"
  }
  if {$section ne "done"} {
    error "path report ends in its $section section after $lines lines"
  }
  set data [expr {$arrival - $launch}]
  if {abs($cell_delay + $net_delay - $data) > 0.05} {
    error "cell and wire delays of a path add up to [ps [expr {$cell_delay + $net_delay}]] ps, not [ps $data] ps"
  }
  dict create slack $slack arrival $arrival required $required launch $launch data $data \
    cell $cell_delay net $net_delay levels $levels fanout $fanout
}

set path_columns {stage selection group class unit startpoint endpoint slack_ps arrival_ps required_ps launch_ps \
  data_ps cell_ps wire_ps cell_share levels max_fanout}
set path_rows {}
set path_reports {}
set report_warnings {}
proc report_path {stage selection record} {
  global path_rows path_reports details
  lassign $record slack group class unit start_name pin
  set name [get_full_name $pin]
  if {![dict exists $details $group,$name]} {
    with_output_to_variable text [list report_checks -path_delay max -path_group [list $group] -to $pin \
      -group_path_count 1 -fields {fanout input_pins} -digits 3]
    dict set details $group,$name [read_report $text]
    lappend path_reports "== $stage, $selection" $text
  }
  set path [dict get $details $group,$name]
  if {abs([dict get $path slack] - $slack) > 0.01} {
    error "the report of $name gives slack [dict get $path slack] ps, the path end $slack ps"
  }
  set share [expr {[dict get $path data] > 0 ? [dict get $path cell] / [dict get $path data] : 0}]
  lappend path_rows [list $stage $selection $group $class $unit $start_name $name \
    [ps $slack] [ps [dict get $path arrival]] [ps [dict get $path required]] [ps [dict get $path launch]] \
    [ps [dict get $path data]] [ps [dict get $path cell]] [ps [dict get $path net]] [format %.2f $share] \
    [dict get $path levels] [dict get $path fanout]]
}

# one timing of the netlist as it stands
set summary {}
set table_rows {}
set endpoint_rows {}
set stage_figures {}
proc analyse {stage title collect} {
  global summary table_rows endpoint_rows stage_figures classes details on_failing

  set worst [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]

  # every constrained endpoint, by path group
  set groups [lmap clock [all_clocks] {get_name $clock}]
  lappend groups "path delay" "gated clock" asynchronous
  set per_endpoint {}
  set group_lines {}
  set group_rows {}
  foreach group $groups {
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set group_failing 0
    set group_worst ""
    set group_tns 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        error "path end in $group has slack $slack"
      }
      set end_pin [get_property $end endpoint]
      set start_pin [get_property $end startpoint]
      set name [get_full_name $end_pin]
      if {$group_worst eq "" || $slack < $group_worst} {
        set group_worst $slack
      }
      if {$slack < 0} {
        incr group_failing
        set group_tns [expr {$group_tns + $slack}]
        if {$collect} {
          foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
              set instance [$pin instance]
              dict set on_failing [get_full_name $instance] $instance
            }
          }
        }
      }
      if {![dict exists $per_endpoint $name] || $slack < [lindex [dict get $per_endpoint $name] 0]} {
        dict set per_endpoint $name [list $slack $group [class_of $end $start_pin $end_pin] [unit_of $name] \
          [get_full_name $start_pin] $end_pin]
      }
    }
    lappend group_lines [format "  %-14s %9d %8d %9s %10s" $group [llength $ends] $group_failing [ps $group_worst] [ps $group_tns]]
    lappend group_rows [list $stage group $group [llength $ends] $group_failing [ps $group_worst] [ps $group_tns]]
  }
  if {[llength $group_lines] == 0} {
    error "$title: no path group has a constrained endpoint"
  }

  # per-endpoint worst against the totals of the timer
  set counted 0
  set total 0.0
  set least ""
  set records [lsort -real -index 0 [dict values $per_endpoint]]
  foreach record $records {
    set slack [lindex $record 0]
    if {$least eq ""} {
      set least $slack
    }
    if {$slack < 0} {
      incr counted
      set total [expr {$total + $slack}]
    }
  }
  if {$counted != $failing || abs($total - $tns) > 0.05 || abs($least - $worst) > 0.01} {
    error "$title: path ends give $counted failing endpoints, TNS [ps $total] ps and worst [ps $least] ps, the timer $failing, [ps $tns] ps and [ps $worst] ps"
  }
  lappend summary "" $title [format "  setup at SS: worst %s ps, TNS %s ps, %d of %d endpoints failing" \
    [ps $worst] [ps $tns] $failing [llength $records]]
  lappend summary "" [format "  %-14s %9s %8s %9s %10s" "path group" endpoints failing worst_ps tns_ps] {*}$group_lines
  lappend table_rows [list $stage overall all [llength $records] $failing [ps $worst] [ps $tns]] {*}$group_rows

  # units and classes
  set buckets {}
  foreach record $records {
    lassign $record slack group class unit start_name pin
    foreach key [list unit,$unit class,$class pair,$unit/$class] {
      if {![dict exists $buckets $key]} {
        dict set buckets $key [list 0 0 $slack 0.0 $record]
      }
      lassign [dict get $buckets $key] count bad least sum worst_record
      incr count
      if {$slack < 0} {
        incr bad
        set sum [expr {$sum + $slack}]
      }
      dict set buckets $key [list $count $bad $least $sum $worst_record]
    }
    if {$slack < 0} {
      lappend endpoint_rows [list $stage [get_full_name $pin] $unit $class $group $start_name [format %.3f $slack]]
    }
  }
  foreach table {unit class} heading {unit "path class"} {
    lappend summary "" [format "  %-30s %9s %8s %9s %10s" $heading endpoints failing worst_ps tns_ps]
    set keys [lsort [lmap key [dict keys $buckets $table,*] {string range $key [string length $table,] end}]]
    if {$table eq "class"} {
      set present $keys
      set keys {}
      foreach class $classes {
        if {$class in $present} {
          lappend keys $class
        }
      }
    }
    foreach key $keys {
      lassign [dict get $buckets $table,$key] count bad least sum
      lappend summary [format "  %-30s %9d %8d %9s %10s" $key $count $bad [ps $least] [ps $sum]]
      lappend table_rows [list $stage $table $key $count $bad [ps $least] [ps $sum]]
    }
  }
  set pair_lines {}
  foreach key [lsort [dict keys $buckets pair,*]] {
    lassign [dict get $buckets $key] count bad least sum
    lappend table_rows [list $stage unit/class [string range $key 5 end] $count $bad [ps $least] [ps $sum]]
    if {$bad > 0} {
      lappend pair_lines [format "  %-48s %8d %9s %10s" [string range $key 5 end] $bad [ps $least] [ps $sum]]
    }
  }
  if {[llength $pair_lines] > 0} {
    lappend summary "" [format "  %-48s %8s %9s %10s" "unit/class with failing endpoints" failing worst_ps tns_ps] {*}$pair_lines
  }

  # worst paths
  set details {}
  set rank 0
  foreach record [lrange $records 0 19] {
    report_path $stage "worst [incr rank]" $record
  }
  foreach key [lsort [dict keys $buckets class,*]] {
    report_path $stage "class [string range $key 6 end]" [lindex [dict get $buckets $key] 4]
  }
  foreach key [lsort [dict keys $buckets unit,*]] {
    report_path $stage "unit [string range $key 5 end]" [lindex [dict get $buckets $key] 4]
  }
  dict set stage_figures $stage [list $worst $tns $failing]
}

# the swap of a set of cells to their SLVT flavour
proc swap {names} {
  global swappable
  set swapped 0
  foreach name $names {
    lassign [dict get $swappable $name] instance lib_cell
    if {![replace_cell $instance $lib_cell]} {
      error "$name can't be replaced by [get_name $lib_cell]"
    }
    incr swapped
  }
  return $swapped
}

if {[catch {
  # The kit's libraries give timing groups on output pins, a warning for each.
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $::env(GAP_NETLIST)
  link_design mvs_engine
  read_spef $::env(GAP_SPEF)
  sta::set_thread_count 4

  set ::env(SCAN_EN_FREE) 0
  set ::clock_tree_built 1
  source constraints/func.sdc
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]
  if {abs($period - $::env(CLK_PERIOD_PS)) > 0.001} {
    fail "the constraints give clk a period of $period ps, not $::env(CLK_PERIOD_PS) ps"
  }

  # parasitics
  # An output that drives no load, such as an unused carry of a full adder, has no
  # net in the extraction, so only unannotated drivers with loads fail.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated ""
  set partial ""
  set loaded {}
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "unannotated driver $name is not in the netlist"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      }
      continue
    }
    fail "unparsed annotation line: $line"
  }
  if {$unannotated eq "" || $partial eq ""} {
    fail "report_parasitic_annotation gave no driver counts"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "drivers with loads but without parasitics: [lrange $loaded 0 9], $partial partially annotated"
  }

  lappend summary "grade gap of mvs_engine at SS, functional mode, clk [format %g $period] ps" \
    "  netlist $::env(GAP_NETLIST)" "  parasitics $::env(GAP_SPEF), $unannotated unannotated drivers, none with a load" \
    "  crossing bound [expr {[info exists crossing_bound] ? "$crossing_bound ps" : "unknown"}]"

  # logic cells and their flavours
  # Taps, fill and decap cells carry no logic, and clock gates, tie cells,
  # registers and the cells that drive a clock keep their flavour.
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set slvt {}
  foreach lib_cell [get_lib_cells */*_ASAP7_75t_SL] {
    dict set slvt [string range [get_name $lib_cell] 0 end-3] $lib_cell
  }
  set logic 0
  array set flavours {R 0 L 0 SL 0}
  array set kept {register 0 gate 0 tie 0 clock 0 slvt 0}
  set swappable {}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t)_(R|L|SL)$} $ref -> base flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
      continue
    }
    incr logic
    incr flavours($flavour)
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      incr kept(register)
      continue
    }
    if {[string match ICG* $ref]} {
      incr kept(gate)
      continue
    }
    if {[string match TIE* $ref]} {
      incr kept(tie)
      continue
    }
    if {1 in [lmap pin [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $pin}]} {
      incr kept(clock)
      continue
    }
    if {$flavour eq "SL"} {
      incr kept(slvt)
      continue
    }
    if {![dict exists $slvt $base]} {
      fail "$name ($ref) has no SLVT flavour"
    }
    dict set swappable $name [list $cell [dict get $slvt $base]]
  }
  if {$logic == 0} {
    fail "no logic cells in $::env(GAP_NETLIST)"
  }
  lappend summary "" "logic cells (taps, fill and decap cells left out): $logic" \
    "  RVT $flavours(R) ([share $flavours(R)]), LVT $flavours(L) ([share $flavours(L)]), SLVT $flavours(SL) ([share $flavours(SL)])" \
    "  kept: $kept(register) registers, $kept(gate) clock gates, $kept(tie) tie cells, $kept(clock) clock tree cells" \
    "  other logic already SLVT: $kept(slvt); RVT or LVT that the swap can change: [dict size $swappable] ([share [dict size $swappable]])"

  set on_failing {}
  analyse base "as built" 1

  # cells on the failing paths
  # Each failing endpoint gives its worst path in each path group, so this set is
  # the least that a swap must cover and not a set that is known to close.
  set on_paths 0
  set on_paths_slvt 0
  set targeted {}
  dict for {name instance} $on_failing {
    set ref [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
      continue
    }
    incr on_paths
    if {$flavour eq "SL"} {
      incr on_paths_slvt
    }
    if {[dict exists $swappable $name]} {
      lappend targeted $name
    }
  }
  set targeted [lsort $targeted]
  set channel [open $out/targeted_cells.txt w]
  foreach name $targeted {
    puts $channel "$name [get_property [lindex [dict get $swappable $name] 0] ref_name]"
  }
  close $channel
  set targeted_slvt [expr {$flavours(SL) + [llength $targeted]}]
  lappend summary "" "cells on the failing paths, registers included: $on_paths, of which $on_paths_slvt are SLVT" \
    "  RVT or LVT among them that the swap can change: [llength $targeted] ([share [llength $targeted]] of logic cells)" \
    "  SLVT after swapping these: $targeted_slvt ([share $targeted_slvt] of logic cells, limit 35%)"

  if {[llength $targeted] > 0} {
    swap $targeted
    analyse targeted "cells on the failing paths swapped to SLVT ([llength $targeted] cells)" 0
  }

  set rest {}
  set chosen [dict create {*}[concat {*}[lmap name $targeted {list $name 1}]]]
  foreach name [dict keys $swappable] {
    if {![dict exists $chosen $name]} {
      lappend rest $name
    }
  }
  set changed [expr {[llength $targeted] + [swap $rest]}]
  set all_slvt [expr {$flavours(SL) + $changed}]
  analyse slvt "every logic cell swapped to SLVT ($changed cells changed, [share $changed] of logic cells)" 0
  lappend summary "" "SLVT after the full swap: $all_slvt ([share $all_slvt] of logic cells, limit 35%)"
} message]} {
  fail $message
}

# outputs
foreach warning $report_warnings {
  lappend summary "" "path reports warned: $warning"
}
lappend summary "" [format "%-10s %10s %10s %8s" stage worst_ps tns_ps failing]
dict for {stage figures} $stage_figures {
  lassign $figures worst tns failing
  lappend summary [format "%-10s %10s %10s %8d" $stage [ps $worst] [ps $tns] $failing]
}
lappend summary "" [format "  %-32s %8s %8s %8s %8s %6s %6s  %-17s  %s" selection slack_ps data_ps cell_ps wire_ps levels fanout class endpoint]
set stage ""
foreach row $path_rows {
  lassign $row row_stage selection group class unit start_name name slack arrival required launch data cell net share levels fanout
  if {$row_stage ne $stage} {
    set stage $row_stage
    lappend summary "" "worst paths, $stage"
  }
  lappend summary [format "  %-32s %8s %8s %8s %8s %6d %6d  %-17s  %s" $selection $slack $data $cell $net $levels $fanout $class $name]
}

foreach {file header rows} [list endpoints.csv {stage endpoint unit class group startpoint slack_ps} $endpoint_rows \
    tables.csv {stage table name endpoints failing worst_ps tns_ps} $table_rows \
    paths.csv $path_columns $path_rows] {
  set channel [open $out/$file w]
  puts $channel [csv $header]
  foreach row $rows {
    puts $channel [csv $row]
  }
  close $channel
}
set channel [open $out/paths.txt w]
foreach {heading text} $path_reports {
  puts $channel $heading
  puts $channel $text
}
close $channel
set channel [open $out/summary.txt w]
puts $channel [join $summary \n]
close $channel

foreach stage [dict keys $stage_figures] {
  if {[llength [lsearch -all -index 0 $path_rows $stage]] == 0 || [llength [lsearch -all -index 0 $table_rows $stage]] < 3} {
    fail "no paths or tables for $stage"
  }
}
if {![dict exists $stage_figures base] || ![dict exists $stage_figures slvt]} {
  fail "the timing of the netlist as built or with every cell swapped is missing"
}
lassign [dict get $stage_figures base] worst tns failing
lassign [dict get $stage_figures slvt] slvt_worst slvt_tns slvt_failing
puts [format "grade gap: clk %g ps, worst %s ps, TNS %s ps, %d failing; all SLVT: worst %s ps, TNS %s ps, %d failing" \
  $period [ps $worst] [ps $tns] $failing [ps $slvt_worst] [ps $slvt_tns] $slvt_failing]
