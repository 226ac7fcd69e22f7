source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
read_spef $::env(SPEF)

# the spares that the change uses, from its mapping
set used {}
set source [open $::env(MAPPING)]
while {[gets $source line] >= 0} {
  if {[lindex $line 0] eq "use"} {
    lappend used [lindex $line 1]
  }
}
close $source
if {![llength $used]} {
  error "$::env(MAPPING) uses no spare"
}

# Every path of the change passes a used spare's output, or ends at a used
# flop's D.
proc worst {kind corner pins} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}
set out [open $::env(OUT) w]
puts $out [format "%-24s %-22s %10s %10s" cell master "setup SS" "hold FF"]
set setup_worst {}
set hold_worst {}
foreach name $used {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    set pins [get_pins $name/D]
  } else {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
  }
  set slacks {}
  foreach {kind corner} {max ss min ff} {
    set path [worst $kind $corner $pins]
    if {$path eq ""} {
      error "no timed path through $name"
    }
    lappend slacks [get_property $path slack]
  }
  lassign $slacks setup hold
  puts $out [format "%-24s %-22s %10.1f %10.1f" $name [regsub {_ASAP7.*} $master {}] $setup $hold]
  if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
    set setup_worst [list $setup $pins]
  }
  if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
    set hold_worst [list $hold $pins]
  }
}
close $out
append_report $::env(OUT) "worst setup path of the change, SS"
report_checks -path_delay max -corner ss -through [lindex $setup_worst 1] -format full_clock_expanded >> $::env(OUT)
append_report $::env(OUT) "worst hold path of the change, FF"
report_checks -path_delay min -corner ff -through [lindex $hold_worst 1] -format full_clock_expanded >> $::env(OUT)
puts [format "paths of the change: %d spares, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  [llength $used] [lindex $setup_worst 0] [lindex $hold_worst 0]]
report_slack "whole stripe, extracted"
