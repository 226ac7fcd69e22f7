foreach partition {vrt_stripe vrt_proj} {
  read_lef $::env(SHUKSAN_VIEW_DIR)/$partition.lef
  foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SHUKSAN_VIEW_DIR)/${partition}_$corner.lib
  }
}
