set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set top $::env(TOP)
set corners $::env(CORNERS)
set macros $::env(MACROS)
set speed_grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "base"}]

# The level's settings are not read, because the top's settings load its
# partitions' views at SS and FF, and a Liberty view must be written in a
# session that holds its own corner alone. With several corners loaded the
# fast view takes the slow clock-to-output.
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $::env(PARTITIONS) {
    read_liberty -corner $corner $::env(VIEWS)/$partition/${partition}_$corner.lib
  }
}
read_db $::env(IN_DB)

# constraints and parasitics of the routed level
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner [file dirname $::env(OUT)]/${level}_$corner.spef
}

foreach corner $corners {
  puts [format "%s %s: setup %.1f hold %.1f" $level $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

switch [file extension $::env(OUT)] {
  .lib { write_timing_model -library_name ${level}_$corners -cell_name $top $::env(OUT) }
  .sdc { write_sdc -map_hpins $::env(OUT) }
  default { error "no view is written as $::env(OUT)" }
}
