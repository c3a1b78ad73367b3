# openroad -exit scripts/layout_picture.tcl, with LAYOUT_DEF and PICTURE set
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
set hidden {}
foreach option {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
# a window around the cells that a list names, one per line
set area {}
if {[info exists ::env(PICTURE_CELLS)]} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set bounds {}
  set names [open $::env(PICTURE_CELLS)]
  foreach name [split [read $names] \n] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {$bounds eq {}} {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $bounds x1 y1 x2 y2
    set bounds [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  close $names
  lassign $bounds x1 y1 x2 y2
  set area [list -area [list [expr {$x1 / $microns - 5}] [expr {$y1 / $microns - 5}] \
    [expr {$x2 / $microns + 5}] [expr {$y2 / $microns + 5}]]]
}
save_image -resolution $resolution {*}$area {*}$hidden $::env(PICTURE)
exit
