set platform $::env(PLATFORM_DIR)
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}

# abstract with pins and the M8 and M9 straps
if {$step eq "abstract"} {
  read_db $source.odb
  write_abstract_lef $views/mvs_engine.lef
  exit
}

# parasitics, extracted as sign-off extracts them
# This step runs in OpenROAD from the DEF, as sign-off does. The router's own
# extraction with the same rules gave this layout 11% more capacitance in all.
if {$step eq "parasitics"} {
  read_def $source.def

  # The DEF brings no resistance for metals and cuts, and the rules none for
  # cuts, so both are set from the platform's RC values.
  set tech [ord::get_db_tech]
  set microns [$tech getDbUnitsPerMicron]
  set values [open $platform/setRC.tcl]
  foreach line [split [read $values] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm_per_um]} {
      set layer [$tech findLayer $name]
      $layer setResistance [expr {$kohm_per_um * 1000.0 * [$layer getWidth] / $microns}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
      [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $values

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEWS_SPEF)
  exit
}

# constraints of one mode, as the layout set them
# Both layout corners are loaded, as in the layout, so that the mean-arrival
# reference pins are the ones that the layout chose.
if {$step eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
      foreach library [list \
          AO_${vt}_${tag}_nldm_211120.lib.gz \
          INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
          OA_${vt}_${tag}_nldm_211120.lib.gz \
          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
      }
    }
    foreach memory {fakeram_256x128 fakeram_256x64} {
      read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
  }
  read_db $source.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views/mvs_engine.$mode.sdc
  exit
}

# one corner a session
# With several corners loaded, a model takes the slow corner's clock-to-output
# at the fast corner too, which would hide hold misses at the processor.
set corner $::env(VIEWS_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      AO_${vt}_${corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_db $source.odb
set ::clock_tree_built 1

# The layout tool's own timer settings for the models (each input of a gate
# timed on its own arc, as a timer that reads Liberty times it) are kept with
# the tool's files and named by the make include.
if {![info exists ::env(VIEWS_TIMER_TCL)]} {
  error "VIEWS_TIMER_TCL names no file of timer settings"
}
source $::env(VIEWS_TIMER_TCL)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max
report_worst_slack -min

# timing model
set mode $::env(VIEWS_MODE)
if {$mode eq "func"} {
  set library $views/mvs_engine.$corner.lib
  set name mvs_engine_$corner
} else {
  set library $views/mvs_engine.$mode.$corner.lib
  set name mvs_engine_${mode}_$corner
}
write_timing_model -library_name $name -cell_name mvs_engine $library

# The memories have a typical view only, so every corner's model rests on
# their typical arcs and is marked as an estimate in its header.
set file [open $library]
set text [read $file]
close $file
set note "estimate: the memories' arcs are typical at every corner, derated by 10%; from [file tail $source].odb, mode $mode"
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in $library"
}
set file [open $library w]
puts -nonewline $file $text
close $file
