set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build_dir $env(BUILD_DIR)
set top $env(TOP)

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# SS libraries, LVT first: it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Flops are plain DFFHQN of the first threshold, so that scan insertion in
# layout can swap each one for the SDFH of the same size. Clock gates come
# only from the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF* ICG*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the RTL, none is joined or dropped for being
# constant or equal, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $env(RESETS)

foreach box $env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(RTL_FILES)
set speed_grade [expr {[info exists env(GRADE)] && $env(GRADE) ne "" ? $env(GRADE) : "base"}]
read_sdc -read_dir /opt/signoff $env(SDC)

# The inner stages guide the equivalence check of the layout's netlist.
synthesize -effort high -stages $build_dir/stages

write_netlist $build_dir/1_synth.v
report_results > $build_dir/reports/synth_summary.rpt
report_cell_usage -flat > $build_dir/reports/synth_cells.rpt
report_design_area > $build_dir/reports/synth_area.rpt
report_checks -path_count 20 > $build_dir/reports/synth_paths.rpt
report_worst_slack -max > $build_dir/reports/synth_slack.rpt

# cells by threshold voltage
set netlist [open $build_dir/1_synth.v]
set counts [dict create L 0 R 0 SL 0 macro 0]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell vt]} {
    dict incr counts $vt
  } elseif {[regexp {^\s+(fake\S+)\s} $line -> cell]} {
    dict incr counts macro
  }
}
close $netlist
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $build_dir/reports/synth_vt.rpt w]
puts $report "standard cells $cells"
puts $report "macros [dict get $counts macro]"
foreach vt {L R SL} {
  puts $report [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
close $report
