set platform $::env(PLATFORM_DIR)

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}

# slow and fast corners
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

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}
