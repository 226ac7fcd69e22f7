set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set top $::env(TOP)
set build_dir $::env(BUILD_DIR)

# speed grade, which the constraints and settings read: base, or 1150
set speed_grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "base"}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]

# libraries and cells
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# corners: SS for setup, FF for hold
# the macros come with a typical view only, so both corners read it
# A timing view is written with its own corner alone (CORNER), since with
# several loaded the fast view takes the slow clock-to-output.
set corner_tags {ss SS ff FF tt TT}
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Steps that only the tool in use has come from the make include as hooks,
# each a proc hook_NAME.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name} {
  if {[info commands hook_$name] eq ""} {
    return 0
  }
  hook_$name
  return 1
}

# level settings
source flow/$level/settings.tcl

# stage settings that a level may leave at the flow's value
foreach {name value} {
  clock_route_min_layer M4 clock_max_skew 30 clock_max_slew 50
  setup_margin 10 hold_margin 15 routed_hold_margin 10 route_adjustment 0.25
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set rc_rules $platform/rcx_patterns.rules
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
}

proc load_stage {} {
  read_db $::env(IN_DB)
}

# A name in the constraints that matches nothing stops the stage. The
# timer alone only warns, so its object queries are made strict while the
# file is read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command arguments} {
  set options {}
  set patterns {}
  set plain 1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-of_objects -filter}} {
      set plain 0
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [::loose_$command {*}$arguments]
  if {"-quiet" in $options} {
    return $found
  }
  if {![llength $found]} {
    error "$command $arguments matches nothing"
  }
  if {$plain} {
    foreach pattern $patterns {
      if {![llength [::loose_$command -quiet {*}$options $pattern]]} {
        error "$command: $pattern matches nothing"
      }
    }
  }
  return $found
}

proc read_strict_sdc {file} {
  foreach command $::strict_queries {
    rename ::$command ::loose_$command
    proc ::$command {args} "strict_query $command \$args"
  }
  set failed [catch {read_sdc $file} message]
  foreach command $::strict_queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# Every endpoint must be timed in the functional mode as sign-off reads it,
# with the scan controls held.
proc check_constraints {} {
  set report $::build_dir/reports/check_setup_$::env(STAGE).rpt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  check_setup -verbose > $report
  unset_case_analysis [get_ports {scan_en test_mode}]
  set source [open $report]
  set gaps [regexp -all -line -inline {^Warning: .*$} [read $source]]
  close $source
  if {[llength $gaps]} {
    error "check_setup: [join $gaps {; }], see $report"
  }
  puts "constraints: every endpoint timed"
}

# The flow reads the functional constraints with the scan controls free, so
# that shift paths get hold repair too. Sign-off fixes them per mode. Once
# the tree is built (clock_tree_built), the port budgets count from the
# clock's mean arrival at the registers.
proc load_constraints {} {
  read_strict_sdc constraints/$::level\_func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    run_hook estimates
  }
  set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_route_min_layer-$::route_max_layer
  set_dont_use $::dont_use_cells
}

# Macros stand inside the core, on the manufacturing grid, apart from each
# other, and fixed in place.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin of every instance is on a net of its kind.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
  }
}

proc save_stage {} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
    check_supplies
  }
  set out $::env(OUT_DB)
  write_db $out
  write_def [file rootname $out].def
  save_netlist [file rootname $out].v
  report_design_area
}

# Physical cells have no function and are left out of the netlist.
proc save_netlist {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

proc append_report {file title} {
  set out [open $file a]
  puts $out "\n$title"
  close $out
}

# Slack by corner, then the cells by kind and threshold voltage, the clock
# tree and the worst paths.
proc write_report {file} {
  set block [ord::get_db_block]
  set corner_slack {}
  foreach corner $::corners {
    lappend corner_slack $corner \
      [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  set cell_area 0
  set cells 0
  set scan_flops 0
  set clock_gates 0
  set physical 0
  set vt_counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match ICG* $name]} { incr clock_gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr vt_counts $vt }
  }
  set dbu [$block getDbUnitsPerMicron]
  set cell_area [expr {$cell_area / double($dbu * $dbu)}]

  set out [open $file w]
  puts $out "summary"
  puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach {corner slack} $corner_slack {
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$slack]
  }
  puts $out "standard cell area [format %.1f $cell_area] um2"
  puts $out "standard cells $cells"
  puts $out "taps and fillers $physical"
  puts $out "scan flops $scan_flops"
  puts $out "clock gates $clock_gates"
  foreach vt {L R SL} {
    puts $out [format "%-3s cells %6d %5.1f%%" $vt [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / max($cells, 1)}]]
  }
  puts $out ""
  close $out

  foreach corner $::corners {
    append_report $file "clock latency at the registers, [string toupper $corner]"
    report_clock_latency -corner $corner >> $file
  }
  append_report $file "by path group, SS"
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded >> $file
  append_report $file "inside the level, SS"
  report_checks -path_delay max -corner ss -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -format full_clock_expanded >> $file
  if {[llength $::macros]} {
    set memories [get_cells -filter "ref_name =~ fake*" *]
    append_report $file "from the memories, SS"
    report_checks -path_delay max -corner ss -from $memories -group_path_count 3 -format full_clock_expanded >> $file
    append_report $file "into the memories, SS"
    report_checks -path_delay max -corner ss -to $memories -group_path_count 3 -format full_clock_expanded >> $file
  }
  foreach corner $::corners {
    append_report $file "hold, [string toupper $corner]"
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded >> $file
  }
  append_report $file "slew, capacitance and fanout"
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# worst slacks in the log, for the run's record
proc report_slack {title} {
  foreach corner $::corners {
    puts [format "%s %s: setup %.1f tns %.1f hold %.1f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# violations that the router left, from its report
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set source [open $file]
  set count [regexp -all -line {^\s*violation type} [read $source]]
  close $source
  return $count
}
