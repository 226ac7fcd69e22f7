source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# the start as routed, for the record and for the nets to clear later
read_spef $::env(START_SPEF)
report_slack start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# The tops route over the front end where its abstract leaves tracks free,
# and their wires there are held as obstructions, so that no new wire
# shorts one of them.
# Where a wire lands on a pin of the front end, the part next to the pin is
# left out, since it meets the pin itself; the pins' access areas stay the
# front end's.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_clearance [expr {round(0.06 * $dbu)}]
set pin_boxes {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list \
        [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
        [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
    }
  }
}
proc box_minus {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut c0 d0 c1 d1
  if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$d0 > $y0} { lappend pieces [list $x0 $y0 $x1 $d0] }
  if {$d1 < $y1} { lappend pieces [list $x0 $d1 $x1 $y1] }
  set low [expr {max($y0, $d0)}]
  set high [expr {min($y1, $d1)}]
  if {$c0 > $x0} { lappend pieces [list $x0 $low $c0 $high] }
  if {$c1 < $x1} { lappend pieces [list $c1 $low $x1 $high] }
  return $pieces
}
set source [open $::env(TOP_WIRES)]
set held_wires 0
set pin_wires 0
while {[gets $source line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  if {[dict exists $pin_boxes $layer]} {
    foreach cut [dict get $pin_boxes $layer] {
      set pieces [concat {*}[lmap piece $pieces {box_minus $piece $cut}]]
    }
  }
  if {[llength $pieces] != 1 || [lindex $pieces 0] ne [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]} {
    incr pin_wires
  }
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $px0 $py0 $px1 $py1
      incr held_wires
    }
  }
}
close $source
puts "top wires held: $held_wires shapes, $pin_wires of them cut back from a pin"

remove_fillers
global_route -start_incremental

# Names in the patch are the netlist's. The database escapes the brackets
# of an instance name, and the patch's own nets are made on first use.
proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc resolve {kind args} {
  switch $kind {
    pin {
      lassign $args name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "no net on $name/$pin"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      if {$net eq "NULL"} {
        error "no net on port [lindex $args 0]"
      }
      return $net
    }
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
  }
  error "unknown reference $kind"
}

# New flops are the scan flop of the same drive, on the threshold of most
# of the level's flops.
set flop_vt R
set new_insts {}
set new_flops {}
set flop_clocks {}
set changed_pins 0
set removed 0
set source [open $::env(PATCH)]
while {[gets $source line] >= 0} {
  set fields [lrange $line 1 end]
  switch [lindex $line 0] {
    flop {
      lassign $fields name master clock
      if {![regexp {^DFFHQNx(\d)_} $master -> drive]} {
        error "flop $name of $master has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flop_vt] [db_name $name]]
      lappend new_insts $inst
      lappend new_flops $inst
      dict set flop_clocks $inst $clock
    }
    cell {
      lassign $fields name master
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        error "no cell $master"
      }
      lappend new_insts [odb::dbInst_create $block $found $name]
    }
    connect {
      set inst [find_inst [lindex $fields 0]]
      [$inst findITerm [lindex $fields 1]] connect [resolve {*}[lrange $fields 2 end]]
    }
    reconnect {
      set iterm [[find_inst [lindex $fields 0]] findITerm [lindex $fields 1]]
      $iterm disconnect
      $iterm connect [resolve {*}[lrange $fields 2 end]]
      incr changed_pins
    }
    remove {
      set inst [find_inst [lindex $fields 0]]
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      odb::dbInst_destroy $inst
      incr removed
      foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    default {
      error "patch: $line"
    }
  }
}
close $source
puts "patch: [llength $new_insts] cells added ([llength $new_flops] flops), $changed_pins pins moved to new logic, $removed cells swept"

# Each new cell starts at the mean place of the placed cells that it is
# wired to, and cells wired only to new ones follow in later rounds.
proc neighbours_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set waiting $new_insts
for {set round 0} {[llength $waiting] && $round < 20} {incr round} {
  set next {}
  set placed {}
  foreach inst $waiting {
    set center [neighbours_center $inst]
    if {[llength $center]} {
      lappend placed $inst $center
    } else {
      lappend next $inst
    }
  }
  foreach {inst center} $placed {
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells are wired to no placed cell"
}

# Cells of the start stay where they are while the new ones are made legal.
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]
        && [lindex [dict get $::start_cells [$inst getName]] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# Clock: each new flop joins the leaf net of the nearest flop of its own
# clock, the port's or a clock gate's, so the tree's cells stay as built.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return clk
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return clk
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set clock_pin [$inst findITerm CLK]
  lappend leaves [list [clock_root $clock_pin] $inst [$clock_pin getNet] [[$inst findITerm SE] getNet]]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest_flop {inst {clock ""}} {
  set best ""
  set best_distance 0
  foreach leaf $::leaves {
    if {$clock ne "" && [lindex $leaf 0] ne $clock} continue
    set span [distance $inst [lindex $leaf 1]]
    if {$best eq "" || $span < $best_distance} {
      set best $leaf
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "no flop on clock $clock"
  }
  return $best
}
set clock_report [open $build_dir/reports/eco_clock_leaves.txt w]
foreach inst $new_flops {
  set leaf [nearest_flop $inst [dict get $flop_clocks $inst]]
  [$inst findITerm CLK] connect [lindex $leaf 2]
  [$inst findITerm SE] connect [lindex $leaf 3]
  puts $clock_report "[$inst getName] [[lindex $leaf 2] getName] beside [[lindex $leaf 1] getName]"
}
close $clock_report

# Scan: each new flop goes into the chain just ahead of the nearest flop,
# so the existing flops keep their order.
foreach inst $new_flops {
  set after [lindex [nearest_flop $inst] 1]
  set scan_input [$after findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
}

# chains as stitched, from each scan input: the next link is the one scan
# input or scan output that a net reaches through buffers and inverters,
# since repair put inverter pairs on some chain nets
proc next_link {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "a chain net [$net getName] reaches [llength $found] scan inputs and outputs"
  }
  return [lindex $found 0]
}
set chains [open $build_dir/reports/scan_chains.txt w]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set link [next_link [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set members {}
  while {![string match scan_out* $link]} {
    lappend members [$link getName]
    set link [next_link [[$link findITerm QN] getNet]]
  }
  if {$link ne "scan_out\[$chain\]"} {
    error "chain $chain ends on $link"
  }
  puts $chains "chain $chain [llength $members] flops"
  foreach member $members {
    puts $chains "  $member"
  }
  incr chained [llength $members]
}
close $chains
set flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$chained != $flops} {
  error "$chained flops on the chains of $flops"
}
puts "scan chains: $scan_chains, $chained flops"

# Wires go from every net whose pins changed, moved or were resized, and
# only from those, so that the router takes up the rest as it stands.
proc touched_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}
proc clear_touched_wires {} {
  set cleared 0
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires cleared from $cleared nets"
}

clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "patched, global routes"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/eco_patched_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 60 -endpoint_path_count 1 \
  -format end >> $build_dir/reports/eco_patched_paths.rpt

# Repair of the new paths. Every cell of the start is held, so repair sizes
# the new gates and adds buffers. Left free, it changed the threshold of
# 371 cells of the start on paths that the new loads had slowed. Hold takes
# the margin that closed the start after routing, since the placement
# margin would buffer paths of the start that it left between the two.
# Hold repair runs only below that margin, since it otherwise pads paths
# that meet it, the start's among them.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_remap
if {min([worst_slack -min -corner ss], [worst_slack -min -corner ff]) < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "repaired, global routes"
report_worst_slack -max
report_worst_slack -min

save_stage
