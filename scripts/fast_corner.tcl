# the fast corner's libraries and the layout in $design_file, for the hold scripts
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
  }
  read_def $design_file
}
