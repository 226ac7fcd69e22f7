set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(VIEW_LEFS) {
  read_lef $view
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
