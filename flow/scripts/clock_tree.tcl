source flow/scripts/platform.tcl
load_stage
load_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock here and
# hung on the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [get_property $pin is_clock]} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "memory clock pins: [llength $memory_clocks]"

# tree
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# A leaf drives register clock pins and has no clock gate above it.
proc ungated {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}

proc leaf_drivers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set registers 0
    foreach sink [[$output getNet] getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers && [ungated $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory clock pin gets a buffer of the nearest leaf's size, fed from
# that leaf's own input, so that it is clocked at the registers' level.
set leaves [leaf_drivers]
if {[llength $memory_clocks] && ![llength $leaves]} {
  error "no leaf of the clock tree to hang the memories on"
}
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set count 0
foreach iterm $memory_clocks {
  set inst [$iterm getInst]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name "[$inst getName]_clock_buffer_[incr count]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] [string map {. _ \\ {} [ _ ] _} $name]]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # beside the pin, outside the macro's keep-out
  set box [$inst getBBox]
  set macro_x [lindex [center $box] 0]
  set width [[$buffer getMaster] getWidth]
  set x [expr {$pin_x < $macro_x ? [$box xMin] - $halo - $width : [$box xMax] + $halo}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}
puts "memory clock buffers: $count"
global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before timing repair.
set clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_slack "after the tree"

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "after repair"

save_stage
