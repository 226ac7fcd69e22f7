# The start of a revision B top's frozen check: revision A's routed top,
# read from its DEF with revision A's partition abstracts and written as a
# database that sign-off reads.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach view $::env(VIEW_LEFS) {
  read_lef $view
}
read_def $::env(START_DEF)
write_db $::env(OUT_DB)
puts "wrote $::env(OUT_DB) from $::env(START_DEF)"
