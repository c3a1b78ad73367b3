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
save_image -resolution $resolution {*}$hidden $::env(PICTURE)
exit
