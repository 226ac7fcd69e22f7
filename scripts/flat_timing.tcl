# usage: MODE=func|shift scripts/flat_timing.tcl, run in the router
# FLAT_NETLIST_LEVEL, FLAT_SPEF_LEVEL and FLAT_SPEF_INSTANCE take the place
# of a level's or an instance's final netlist and SPEF, and FLAT_SDC_DIR
# that of constraints/ for the top's own constraints. FLAT_STAGE names an
# earlier stage of every level, whose netlists and wire estimates
# (STAGE.spef) are read instead, with ideal clocks and no skew figure.
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build/owncheck/flat_timing"}]
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "6_final"}]
set speed_grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "base"}]
set top shuksan_vrt
set partitions {vrt_stripe vrt_proj}
set skew_limit 100.0
file mkdir $out

proc fail {message} {
  puts "flat timing $::mode: $message"
  puts "flat timing $::mode: FAIL"
  exit 1
}

proc level_file {level kind} {
  set name FLAT_[string toupper $kind]_$level
  set extension [dict get {netlist v spef spef} $kind]
  set base [expr {$kind eq "spef" && $::stage ne "6_final" ? "$::stage\_ss" : $::stage}]
  set file [expr {[info exists ::env($name)] ? $::env($name) : "$::build/$level/$base.$extension"}]
  if {![file exists $file]} {
    fail "no $kind for $level ($file)"
  }
  return $file
}

if {[catch {
  # cells and memories, SS for setup and FF for hold
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  set memories {fakeram_256x64 fakeregfile_64x64}
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  define_corners ss ff
  foreach corner {ss ff} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    # the memories have a typical view only
    foreach memory $memories {
      read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
  }

  # every level's netlist, linked flat
  foreach level [concat $top $partitions] {
    read_verilog [level_file $level netlist]
  }
  link_design -hier $top
} message]} {
  fail "design not read: $message"
}

# Partition instances are found in the top's netlist, and each copy gets
# its level's SPEF under its own path.
set instances {}
set source [open [level_file $top netlist]]
while {[gets $source line] >= 0} {
  foreach partition $partitions {
    if {[regexp "^\\s*$partition\\s+(\\S+)\\s*\\(" $line -> name]} {
      lappend instances $name $partition
    }
  }
}
close $source
if {[llength $instances] != 10} {
  fail "the top has [expr {[llength $instances] / 2}] partition instances, not 5"
}

if {[catch {
  foreach corner {ss ff} {
    read_spef -corner $corner [level_file $top spef]
    foreach {instance partition} $instances {
      set name FLAT_SPEF_$instance
      set spef [expr {[info exists ::env($name)] ? $::env($name) : [level_file $partition spef]}]
      if {![file exists $spef]} {
        fail "no SPEF for $instance ($spef)"
      }
      read_spef -corner $corner -path $instance $spef
    }
  }
} message]} {
  fail "parasitics not read: $message"
}

# The constraints are the top's own. Port budgets count from the mean
# clock arrival, so the tree counts as built before they are read, once
# it is.
set ::clock_tree_built [expr {$stage eq "6_final"}]
if {[catch {
  set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
  read_sdc $sdc_dir/${top}_$mode.sdc
  if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
  }
} message]} {
  fail "constraints not read: $message"
}

# Drivers without parasitics count only where their net has a load; the
# unused carry outputs of adders have none, and some have no net at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "parasitic annotation not reported"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated [expr {[info exists partial] ? $partial : 0}]
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin] || ([llength $net]
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
    incr unannotated
  }
}

# worst setup at SS and hold at FF
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "nothing timed (setup $setup, hold $hold)"
}

# the same between registers alone, ports aside
set inner {}
foreach side {max min} corner {ss ff} {
  set worst ""
  foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                      -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    fail "no path between registers ($side, $corner)"
  }
  lappend inner $worst
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/${mode}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $out/${mode}_hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 -format summary > $out/${mode}_setup_ss_endpoints.rpt

# Paths across the partitions' ports, worst at SS for each group, with the
# time spent in each level: the launch clock's arrival, then each stretch of
# the data path by the level that holds it, then the capture clock's.
proc path_levels {text} {
  set points {}
  foreach section {source_clock_path source_path target_clock_path} {
    if {![regexp "\"$section\": \\\[(.*?)\n  \\\]" $text -> body]} {
      if {$section eq "target_clock_path" && [regexp {"endpoint": "[^/"]+"} $text]} {
        set body {}
      } else {
        fail "no $section in the path report"
      }
    }
    set list {}
    foreach {- pin arrival} [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-0-9.e+]+)} $body] {
      lappend list $pin [expr {$arrival * 1e12}]
    }
    dict set points $section $list
  }
  regexp {"slack": ([-0-9.e+]+)} $text -> slack
  set launch [lindex [dict get $points source_clock_path] end]
  set capture [lindex [concat - [dict get $points target_clock_path]] end]
  set stretches {}
  set owner ""
  set start $launch
  set last $launch
  foreach {pin arrival} [dict get $points source_path] {
    set level [expr {[regexp {^(u_stripe\d|u_proj)/} $pin -> instance] ? $instance : "top"}]
    if {$owner ne "" && $level ne $owner} {
      lappend stretches [format "%s %.0f" $owner [expr {$last - $start}]]
      set start $last
    }
    set owner $level
    set last $arrival
  }
  lappend stretches [format "%s %.0f" $owner [expr {$last - $start}]]
  set capture [expr {$capture eq "-" ? "at the pin" : [format %.0f $capture]}]
  return [format "%+7.1f  launch %.0f, %s, capture %s" [expr {$slack * 1e12}] $launch [join $stretches {, }] $capture]
}

if {$stage eq "6_final" && $mode eq "func"} {
  set groups {
    "requests, front end to crossbar" {u_proj/req_valid* u_proj/req_mark* u_proj/req_stripe* u_proj/req_col* u_proj/req_row* u_proj/req_rec*}
    "request credits, crossbar to front end" {u_proj/req_credit*}
    "updates, crossbar to stripes" {u_stripe*/upd_*_valid u_stripe*/upd_*_mark u_stripe*/upd_*_col* u_stripe*/upd_*_row* u_stripe*/upd_*_rec*}
    "update credits, stripes to crossbar" {u_stripe*/upd_*_credit}
    "readout, stripes to collector" {u_stripe*/rd_valid u_stripe*/rd_last u_stripe*/rd_data*}
    "readout credits, collector to stripes" {u_stripe*/rd_credit}
    "edge exchange, stripe to stripe" {u_stripe*/edge_*_in_*}
    "released rows, stripes to top" {u_stripe*/rel_row*}
    "released row, top to front end" {u_proj/rel_row*}
    "source streams, pins to front end" {u_proj/src_*_valid u_proj/src_*_cfg u_proj/src_*_data*}
    "source ready, front end to pins" {u_proj/src_*_ready}
    "resets, top to partitions" {u_proj/rst u_stripe*/rst}
  }
  set ports [open $out/${mode}_ports.rpt w]
  puts $ports "worst setup at SS through each group of partition pins, ps"
  foreach {title pins} $groups {
    with_output_to_variable text {
      report_checks -through [get_pins $pins] -path_delay max -corner ss -group_path_count 1 -format json
    }
    puts $ports [format "%-40s %s" $title [path_levels $text]]
  }
  close $ports
}

# Skew is the spread of the core clock's arrival over the registers of
# every level, midway between early and late, at each corner. Clock gates
# and memories are left out.
if {$stage ne "6_final"} {
  puts [format "flat timing %s at %s, ideal clocks: setup SS %+.1f ps, hold FF %+.1f ps (between registers %+.1f, %+.1f)" \
    $mode $stage $setup $hold {*}$inner]
  exit 0
}
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] in $memories} continue
  lappend registers $pin
}
if {![llength $registers]} {
  fail "no register on clk"
}
set skew 0.0
set skew_corner ""
set spreads {}
foreach corner {ss ff} {
  set earliest ""
  set latest ""
  foreach pin $registers {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      fail "no clk arrival at [get_full_name $pin] ($corner)"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  lappend spreads [format "%s: %d registers, earliest %.1f ps at %s, latest %.1f ps at %s, spread %.1f ps" \
    $corner [llength $registers] {*}$earliest {*}$latest $spread]
  if {$spread > $skew} {
    set skew $spread
    set skew_corner $corner
  }
}
set spread_report [open $out/${mode}_skew.rpt w]
puts $spread_report [join $spreads \n]
close $spread_report
puts [join $spreads \n]

set failures {}
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
if {$setup < 0} { lappend failures "setup" }
if {$hold < 0} { lappend failures "hold" }
if {$skew > $skew_limit} { lappend failures "skew" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "flat timing %s: setup SS %+.1f ps, hold FF %+.1f ps (between registers %+.1f, %+.1f), clk skew %.1f ps at %s (at most %.0f), %d registers%s: %s" \
  $mode $setup $hold {*}$inner $skew [string toupper $skew_corner] $skew_limit [llength $registers] \
  [expr {[llength $failures] ? " ([join $failures {, }])" : ""}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
