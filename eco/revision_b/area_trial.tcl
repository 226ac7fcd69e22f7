source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set trial $::env(TRIAL)

# cells of revision A's front end, from its DEF
set start_masters {}
set start_places {}
set source [open $::env(START_DEF)]
set inside 0
while {[gets $source line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start_masters $name $master
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
      dict set start_places $name [list $x $y]
    }
  }
}
close $source
set physical {^(TAPCELL|FILLER|DECAP)}
# The budget is 5% of the start's placed cells, spares left out.
set start_count 0
dict for {name master} $start_masters {
  if {![regexp $physical $master] && ![string match spare_* $name]} {
    incr start_count
  }
}
set budget [expr {$start_count * 5 / 100}]

# the ECO's database as its edit stage left it
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
global_route -start_incremental
estimate_parasitics -global_routing
report_slack "edit stage"

# A change stands only if neither worst slack falls and no slew, load or
# fanout limit breaks.
proc worst {kind} {
  expr {min([worst_slack $kind -corner ss], [worst_slack $kind -corner ff])}
}
set setup_floor [worst -max]
set hold_floor [worst -min]
proc timing_holds {} {
  expr {[worst -max] >= $::setup_floor && [worst -min] >= $::hold_floor
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
        && [sta::max_fanout_violation_count] == 0}
}

# sizes of one function and threshold, smallest first, less the dont_use
proc function_key {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> function vt]} {
    return $function/$vt
  }
  return ""
}
set sizes {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set key [function_key $name]
    if {$key eq "" || [lsearch -glob -inline $dont_use_cells $name] ne ""} continue
    dict lappend sizes $key [list [expr {[$master getWidth] * [$master getHeight]}] $name]
  }
}
dict for {key list} $sizes {
  dict set sizes $key [lsort -real -index 0 $list]
}
proc master_area {name} {
  set master [$::db findMaster $name]
  expr {[$master getWidth] * [$master getHeight]}
}

# the smallest size that keeps the timing; the cell stays as it was if none
proc downsize {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set key [function_key $master]
  if {$key eq "" || ![dict exists $::sizes $key]} {
    return 0
  }
  foreach size [dict get $::sizes $key] {
    lassign $size area smaller
    if {$area >= [master_area $master]} break
    if {![replace_cell $name $smaller]} continue
    if {[timing_holds]} {
      return 1
    }
    replace_cell $name $master
  }
  return 0
}

# A buffer is taken out by moving its loads to its input net; it is put
# back, with its name, place and nets, if the timing does not hold.
proc remove_buffer {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set output_name [$output getName]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[timing_holds]} {
    return 1
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return 0
}

# Cells of the start that may change: logic and repair buffers, not the
# clock tree, the port buffers, the flops or what drives scan pins, whose
# shift timing these trials do not judge.
proc drives_clock_or_scan {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {CLK SE SI}} {
        return 1
      }
    }
  }
  return 0
}
proc start_candidates {} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::start_masters $name] || [dict get $::start_masters $name] ne $master} continue
    if {[regexp {^(clk|input|output|spare_)} $name] || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} $master]} continue
    if {[drives_clock_or_scan $inst]} continue
    lappend candidates [list [master_area $master] $inst]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# cells changed against the start, as the budget counts them
proc changes {} {
  set added 0
  set resized 0
  set moved 0
  set present {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $::physical $master]} continue
    dict set present $name 1
    if {![dict exists $::start_masters $name]} {
      incr added
    } elseif {[dict get $::start_masters $name] ne $master} {
      incr resized
    } elseif {[dict get $::start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name master} $::start_masters {
    if {![regexp $::physical $master] && ![dict exists $present $name]} {
      incr removed
    }
  }
  list $added $removed $resized $moved
}
proc budget_used {} {
  tcl::mathop::+ {*}[changes]
}

proc placed_utilization {} {
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cells [expr {$cells + [$master getWidth] * [$master getHeight]}]
  }
  set rows 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy]}]
  }
  expr {100.0 * $cells / $rows}
}
puts [format "edit stage: placed utilization %.2f%%, %d of %d budget cells" [placed_utilization] [budget_used] $budget]

global_route -start_incremental

# 1: the ECO's own cells at the smallest size that keeps the timing, and
# its buffers for old nets removed where the timing allows
set buffers {}
set downsized 0
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    lappend buffers $inst
  }
  incr downsized [downsize $inst]
}
set buffers_removed 0
foreach inst $buffers {
  incr buffers_removed [remove_buffer $inst]
}
puts "trial 1: [llength $buffers] buffers of the ECO, $buffers_removed removed; $downsized of its cells downsized"

# 2: cells of the start downsized, largest first, with the budget that is left
if {$trial == 2} {
  set resized 0
  foreach candidate [start_candidates] {
    if {[budget_used] >= $budget} break
    incr resized [downsize [lindex $candidate 1]]
  }
  puts "trial 2: $resized cells of the start downsized"
}

# 3: buffers of the start removed, largest first, with the budget that is left
if {$trial == 3} {
  set removed 0
  foreach candidate [start_candidates] {
    if {[budget_used] >= $budget} break
    set inst [lindex $candidate 1]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    incr removed [remove_buffer $inst]
  }
  puts "trial 3: $removed buffers of the start removed"
}

# legal places with every unchanged cell held, and new routes for the nets
# whose pins changed, moved or were resized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![dict exists $before_cells [$cell getName]]
        || [dict get $before_cells [$cell getName]] ne [list [[$cell getMaster] getName] [$cell getLocation]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "trial $trial, global routes"
lassign [changes] added removed resized moved
puts [format "trial %d: placed utilization %.2f%%, %d of %d budget cells (%d added, %d removed, %d resized, %d moved), wires cleared from %d nets" \
  $trial [placed_utilization] [budget_used] $budget $added $removed $resized $moved $cleared]
puts "slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
save_stage
