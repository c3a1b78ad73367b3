# tclsh scripts/vt_mix.tcl DEF LEF..., with the LEF of every cell and memory that the DEF places
# Exits 1 when the mix is outside its limits or a cell's flavour can't be read.
set slvt_max_pct 35.0
set rvt_min_pct 30.0

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh vt_mix.tcl DEF LEF..."
  exit 2
}
set def_file [lindex $argv 0]
set lef_files [lrange $argv 1 end]

# classes of the masters
# Taps (CORE WELLTAP) and fill and decap cells (CORE SPACER) carry no logic, and
# blocks are the memories.
set classes [dict create]
foreach lef_file $lef_files {
  set channel [open $lef_file]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
      dict set classes $master $class
      set master ""
    }
  }
  close $channel
}
if {[dict size $classes] == 0} {
  puts "error: no MACRO with a CLASS in $lef_files"
  exit 1
}

# components
set flavours {R L SL}
foreach flavour $flavours {
  set logic($flavour) 0
  set physical($flavour) 0
}
set blocks 0
set errors 0
set channel [open $def_file]
set inside 0
set statement ""
while {[gets $channel line] >= 0} {
  if {!$inside} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    set inside 2
    break
  }
  append statement $line " "
  if {[string index [string trimright $line] end] ne ";"} {
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s(.*)$} $statement -> name master rest]} {
    set statement ""
    continue
  }
  set statement ""
  if {![dict exists $classes $master]} {
    puts "error: $name has master $master, which no LEF names"
    incr errors
    continue
  }
  if {![regexp {\+\s*(PLACED|FIXED|COVER)\s} $rest]} {
    puts "error: $name ($master) is not placed"
    incr errors
    continue
  }
  set class [dict get $classes $master]
  if {[string match "BLOCK*" $class]} {
    incr blocks
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    puts "error: $name has master $master, whose flavour can't be read"
    incr errors
    continue
  }
  if {$class in {"CORE WELLTAP" "CORE SPACER"}} {
    incr physical($flavour)
  } else {
    incr logic($flavour)
  }
}
close $channel
if {$inside != 2} {
  puts "error: $def_file has no complete COMPONENTS section"
  exit 1
}

# shares
set logic_total 0
set all_total 0
foreach flavour $flavours {
  incr logic_total $logic($flavour)
  incr all_total [expr {$logic($flavour) + $physical($flavour)}]
}
if {$logic_total == 0} {
  puts "error: no logic cells in $def_file"
  exit 1
}
puts [format "%-6s %10s %8s %12s %8s" flavour logic share "with fill" share]
foreach flavour $flavours {
  set both [expr {$logic($flavour) + $physical($flavour)}]
  set share($flavour) [expr {100.0 * $logic($flavour) / $logic_total}]
  puts [format "%-6s %10d %7.2f%% %12d %7.2f%%" $flavour $logic($flavour) $share($flavour) \
    $both [expr {100.0 * $both / $all_total}]]
}
puts [format "%-6s %10d %8s %12d" total $logic_total "" $all_total]
puts "macros: $blocks (not counted)"

# limits
if {$share(SL) > $slvt_max_pct} {
  puts [format "error: SLVT is %.2f%% of the logic cells, over %.0f%%" $share(SL) $slvt_max_pct]
  incr errors
}
if {$share(R) < $rvt_min_pct} {
  puts [format "error: RVT is %.2f%% of the logic cells, under %.0f%%" $share(R) $rvt_min_pct]
  incr errors
}
if {$errors > 0} {
  puts "vt mix: FAIL ($errors errors)"
  exit 1
}
puts "vt mix: pass"
