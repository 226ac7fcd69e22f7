source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
read_spef $::env(SPEF)
set block [ord::get_db_block]

# The sinks of the tree: every pin that the clock port reaches through
# buffers, inverters and clock gates, and that is none of those itself.
proc tree_cell {inst} {
  regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}
set sinks {}
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $sinks] < 2} {
  error "clock tree of [llength $sinks] sinks"
}

# latency of the rising edge at each sink, late and early, at this corner
set table {}
foreach name $sinks {
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at $name"
  }
  dict set table $name [list $late $early]
}
set out [open $::env(OUT) w]
dict for {name values} $table {
  puts $out "$name [format {%.3f %.3f} {*}$values]"
}
close $out
puts "clock sinks: [dict size $table], corner $corners"

# Against the start's table: the same sinks, each within the tolerance.
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference {}
  set source [open $::env(REFERENCE)]
  while {[gets $source line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name late early]} {
      error "$::env(REFERENCE): $line"
    }
    dict set reference $name [list $late $early]
  }
  close $source
  set tolerance $::env(TOLERANCE)
  set faults {}
  set largest 0.0
  set worst ""
  foreach name [lsort -unique [concat [dict keys $reference] [dict keys $table]]] {
    if {![dict exists $reference $name] || ![dict exists $table $name]} {
      lappend faults "sink $name only in [expr {[dict exists $table $name] ? {the result} : {the start}}]"
      continue
    }
    foreach before [dict get $reference $name] after [dict get $table $name] kind {late early} {
      set difference [expr {$after - $before}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set worst "$name $kind"
      }
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s %.3f ps, was %.3f" $name $kind $after $before]
      }
    }
  }
  puts [format "clock latency against the start: %d sinks, largest difference %+.3f ps (%s), tolerance %.1f ps" \
    [dict size $reference] $largest $worst $tolerance]
  if {[llength $faults]} {
    puts "FAIL  [llength $faults] latencies off: [join [lrange $faults 0 9] {; }]"
    error "clock latency check failed"
  }
  puts "PASS  clock latency of every sink within $tolerance ps of the start"
}
