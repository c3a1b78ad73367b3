# openroad -exit scripts/hold_buffers.tcl, with HOLD_DESIGN set to a DEF or odb of the layout
#
# HOLD_NAMES, if set, gets the names of this layout's hold buffers, one a line.
# HOLD_EARLIER lists such files of earlier stages as stage=file pairs; a buffer
# found in none of them belongs to HOLD_STAGE (default "later").

set design_file $::env(HOLD_DESIGN)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set later_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "later"}]
set earlier [expr {[info exists ::env(HOLD_EARLIER)] ? $::env(HOLD_EARLIER) : ""}]
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/func.sdc"}]
foreach file [list $design_file $sdc_file] {
  if {![file exists $file]} {
    puts "error: missing $file"
    exit 1
  }
}

# layout and timing
# Shift paths are timed only with scan_en free, as in the layout flow.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set ::env(SCAN_EN_FREE) 1
}

# Hold is judged at the fast corner alone.
source [file join [file dirname [info script]] fast_corner.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# stages of earlier layouts
set stage_of [dict create]
set stages {}
foreach pair $earlier {
  lassign [split $pair =] stage file
  if {$file eq "" || ![file exists $file]} {
    puts "error: no name list for stage $stage ($pair)"
    exit 1
  }
  lappend stages $stage
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne "" && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $channel
}
lappend stages $later_stage

# Repair names its hold cells hold<N>; anything else of that name is not counted.
set hold_buffers {}
set other_named 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  } else {
    incr other_named
  }
}
if {[llength $hold_buffers] == 0} {
  puts "error: no hold buffers (hold<N>) in $design_file"
  exit 1
}
if {[info exists ::env(HOLD_NAMES)]} {
  set channel [open $::env(HOLD_NAMES) w]
  foreach inst $hold_buffers {
    puts $channel [$inst getName]
  }
  close $channel
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# pins reached from a buffer through buffers only
proc sinks_behind {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set out [output_iterm $current]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks "port:[$bterm getName]"
    }
  }
  return $sinks
}

# first cell ahead of a buffer that is no buffer, as an output pin, or a port
proc source_ahead {inst} {
  set current $inst
  for {set depth 0} {$depth < 1000} {incr depth} {
    set in [$current findITerm A]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
      return NULL
    }
    set net [$in getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "NULL"}]
    }
    set current [$driver getInst]
    if {![is_buffer $current]} {
      return $driver
    }
  }
  return NULL
}

proc pin_kind {master pin} {
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI {return scan_in}
      SE {return scan_enable}
      D {return flop_data}
    }
    return flop_other
  }
  return logic
}

proc sink_kind {sink} {
  if {[string match port:* $sink]} {
    return port
  }
  pin_kind [[$sink getInst] getMaster] [[$sink getMTerm] getName]
}

# endpoint of the worst hold path through a buffer, as {kind instance pin}
proc hold_endpoint {inst} {
  global block
  set out [output_iterm $inst]
  if {$out eq "NULL"} {
    return {untimed {} {}}
  }
  set pin [get_pins -quiet "[$inst getName]/[[$out getMTerm] getName]"]
  set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return {untimed {} {}}
  }
  set endpoint [get_property [lindex $paths 0] endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {[llength $cell] == 0} {
    return [list port {} [get_full_name $endpoint]]
  }
  # the timer and the database may escape brackets differently
  set cell_name [string map {\\ {}} [get_full_name $cell]]
  foreach candidate [list $cell_name [string map {[ \\[ ] \\]} $cell_name]] {
    set target [$block findInst $candidate]
    if {$target ne "NULL"} {
      break
    }
  }
  set pin_name [get_property $endpoint lib_pin_name]
  if {$target eq "NULL"} {
    return [list unknown [get_full_name $cell] $pin_name]
  }
  list [pin_kind [$target getMaster] $pin_name] [$target getName] $pin_name
}

# classes
# A buffer belongs to a memory where buffers alone lead from it to a memory pin,
# or where its worst hold path ends at one, and to a shift path where buffers
# alone join it to a scan input and to the flip-flop ahead. The rest go by the
# endpoint of their worst hold path.
set count [dict create]
set by_memory [dict create]
set by_bus [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $later_stage}]
  set memory ""
  set class ""
  foreach sink [sinks_behind $inst] {
    set kind [sink_kind $sink]
    if {$kind eq "memory"} {
      set class memory
      set memory [[$sink getInst] getName]
      set pin [[$sink getMTerm] getName]
      break
    }
    if {$kind eq "scan_in" && $class eq ""} {
      set source [source_ahead $inst]
      if {$source ne "NULL" && ![string match port:* $source] && [[[$source getInst] getMaster] isSequential]} {
        set class shift
      }
    }
  }
  if {$class eq ""} {
    lassign [hold_endpoint $inst] kind memory pin
    if {$kind eq "memory"} {
      set class memory_through_logic
    } else {
      set class rest:$kind
    }
  }
  if {[string match memory* $class]} {
    dict incr by_memory $memory
    regsub {\[[0-9]+\]$} $pin {} bus
    dict incr by_bus $bus
  }
  dict incr count [list $class $stage]
  dict incr count [list $class all]
  dict incr count [list all $stage]
  dict incr count [list all all]
}

proc figure {class stage} {
  global count
  expr {[dict exists $count [list $class $stage]] ? [dict get $count [list $class $stage]] : 0}
}

# report
set classes {memory memory_through_logic shift}
set rest_classes {}
dict for {key value} $count {
  set class [lindex $key 0]
  if {[string match rest:* $class] && [lsearch $rest_classes $class] < 0} {
    lappend rest_classes $class
  }
}
set rest_classes [lsort $rest_classes]
puts "hold buffers in $design_file: [figure all all] ([llength $hold_buffers] named hold<N>, $other_named of that name that are no buffer)"
set header [format "%-28s" class]
foreach stage [concat $stages all] {
  append header [format " %8s" $stage]
}
puts $header
set rest_total [dict create]
foreach class [concat $classes $rest_classes] {
  set line [format "%-28s" $class]
  foreach stage [concat $stages all] {
    append line [format " %8d" [figure $class $stage]]
    if {[string match rest:* $class]} {
      dict incr rest_total $stage [figure $class $stage]
    }
  }
  puts $line
}
set line [format "%-28s" "rest, all"]
foreach stage [concat $stages all] {
  append line [format " %8d" [expr {[dict exists $rest_total $stage] ? [dict get $rest_total $stage] : 0}]]
}
puts $line
set line [format "%-28s" total]
foreach stage [concat $stages all] {
  append line [format " %8d" [figure all $stage]]
}
puts $line

puts "memory classes by memory"
foreach memory [lsort [dict keys $by_memory]] {
  puts [format "  %-26s %8d" $memory [dict get $by_memory $memory]]
}
puts "memory classes by pin"
foreach bus [lsort [dict keys $by_bus]] {
  puts [format "  %-26s %8d" $bus [dict get $by_bus $bus]]
}

set masters [dict create]
foreach inst $hold_buffers {
  dict incr masters [[$inst getMaster] getName]
}
puts "hold buffers by cell"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-26s %8d" $master [dict get $masters $master]]
}
