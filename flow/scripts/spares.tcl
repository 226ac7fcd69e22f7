source flow/scripts/platform.tcl
load_stage
load_constraints

# Spare islands for later metal-only changes. Each island is one mix of
# gates, two scan flops and two ties, in two abutted rows, fixed in place
# so that repair and legalization leave it. Islands stand on a grid over
# the rows that hold standard cells, and more join wherever a cell is still
# beyond reach of one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_lines {
  {SDFHx1 INVx2 BUFx2 NAND2x1 NOR2x1 TIELOx1 TIEHIx1}
  {SDFHx1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
}
set spare_island_cells [llength [concat {*}$spare_lines]]

proc spare_master {type} {
  set master [$::db findMaster ${type}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no master ${type}_ASAP7_75t_R"
  }
  return $master
}

proc line_width {line} {
  set width 0
  foreach type $line {
    incr width [[spare_master $type] getWidth]
  }
  return $width
}
set island_width [tcl::mathfunc::max {*}[lmap line $spare_lines {line_width $line}]]

# free row space, by row height: rows less fixed cells and hard blockages
set row_height 0
set site_width 0
set rows [dict create]
set row_orient [dict create]
set row_origin [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_height [expr {[$box yMax] - $y}]
  set site_width [[$row getSite] getWidth]
  dict lappend rows $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
  dict set row_origin $y [lindex [$row getOrigin] 0]
}

proc subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$a < $low} { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}

proc block_out {x0 y0 x1 y1} {
  foreach y [dict keys $::rows] {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict set ::rows $y [subtract [dict get $::rows $y] $x0 $x1]
  }
}

set placed_cells {}
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || [$inst isFixed]} {
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[$master isBlock]} {
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend placed_cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_count [expr {[llength $placed_cells] / 2}]

# Global placement leaves a few cells over blocks and blockages, which
# legalization moves out. Islands are planned for the others.
set cells {}
set over 0
foreach {x y} $placed_cells {
  set inside 0
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr over
  } else {
    lappend cells $x $y
  }
}
set cell_points [expr {[llength $cells] / 2}]
puts "cells over blocks and blockages: $over"

# Repair puts a buffer at every port that switches after this stage, so
# the ports are to be reached as cells are, where rows lie near them.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend cells $x $y
}
set reach_count [expr {[llength $cells] / 2}]
set free_rows $rows

# An island lies wholly inside a region or wholly outside every region, so
# that it can join the region's group.
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc straddles {x0 y0 x1 y1} {
  foreach box $::region_boxes {
    lassign $box a0 b0 a1 b1
    if {$x1 <= $a0 || $x0 >= $a1 || $y1 <= $b0 || $y0 >= $b1} continue
    if {$x0 >= $a0 && $x1 <= $a1 && $y0 >= $b0 && $y1 <= $b1} continue
    return 1
  }
  return 0
}

# the free span of two rows, one on the other, nearest to a point
proc find_place {x y reach} {
  set best {}
  set best_distance {}
  foreach lower [lsort -integer [dict keys $::rows]] {
    set upper [expr {$lower + $::row_height}]
    if {![dict exists $::rows $upper]} continue
    if {abs($upper - $y) > $reach + $::row_height} continue
    set origin [dict get $::row_origin $lower]
    if {[dict get $::row_origin $upper] != $origin} continue
    foreach a [dict get $::rows $lower] {
      foreach b [dict get $::rows $upper] {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        set low [expr {$origin + int(ceil(double($low - $origin) / $::site_width)) * $::site_width}]
        if {$high - $low < $::island_width} continue
        set left [expr {$x - $::island_width / 2}]
        set left [expr {$origin + int(round(double($left - $origin) / $::site_width)) * $::site_width}]
        set left [expr {min(max($left, $low), $high - $::island_width)}]
        set left [expr {$origin + (($left - $origin) / $::site_width) * $::site_width}]
        set distance [expr {hypot($left + $::island_width / 2 - $x, $upper - $y)}]
        if {$distance > $reach * sqrt(2)} continue
        if {[straddles $left $lower [expr {$left + $::island_width}] [expr {$upper + $::row_height}]]} continue
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $left $lower]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# distance from each cell to the nearest island so far
proc note_island {x y} {
  set x1 [expr {$x + $::island_width}]
  set y1 [expr {$y + 2 * $::row_height}]
  lappend ::islands [list $x $y $x1 $y1]
  set updated {}
  foreach {cx cy} $::cells old $::nearest {
    set dx [expr {$cx < $x ? $x - $cx : ($cx > $x1 ? $cx - $x1 : 0)}]
    set dy [expr {$cy < $y ? $y - $cy : ($cy > $y1 ? $cy - $y1 : 0)}]
    lappend updated [expr {min($old, hypot($dx, $dy))}]
  }
  set ::nearest $updated
}

proc take_place {x y} {
  block_out $x $y [expr {$x + $::island_width}] [expr {$y + 2 * $::row_height}]
  note_island $x $y
}

# Islands on a grid of the given pitch, kept where cells are near, then
# one more at each cell that is still out of reach. Every try starts from
# the rows' free space.
proc plan_islands {pitch reach} {
  set ::rows $::free_rows
  set ::islands {}
  set ::nearest [lrepeat $::reach_count 1e18]
  set ::ports_apart 0
  set core [$::block getCoreArea]
  set near [expr {$pitch * 0.75}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set used 0
      foreach {cx cy} $::cells {
        if {abs($cx - $x) < $near && abs($cy - $y) < $near} {
          set used 1
          break
        }
      }
      if {!$used} continue
      set place [find_place $x $y [expr {$pitch / 2}]]
      if {$place eq ""} continue
      take_place {*}$place
    }
  }
  while 1 {
    set worst -1
    set far 0
    set position 0
    foreach distance $::nearest {
      if {$distance > $far} {
        set far $distance
        set worst $position
      }
      incr position
    }
    if {$far <= $reach} break
    set cx [lindex $::cells [expr {2 * $worst}]]
    set cy [lindex $::cells [expr {2 * $worst + 1}]]
    set place [find_place $cx $cy $reach]
    if {$place eq "" && $worst >= $::cell_points} {
      lset ::nearest $worst 0
      incr ::ports_apart
      continue
    }
    if {$place eq ""} {
      error "no room for an island within [expr {$reach / $::dbu}] um of ([expr {$cx / $::dbu}], [expr {$cy / $::dbu}])"
    }
    take_place {*}$place
  }
}

set reach [expr {round($spare_reach * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set wanted [expr {int(ceil($spare_share * $cell_count / $spare_island_cells))}]
while 1 {
  plan_islands $pitch $reach
  if {[llength $islands] >= $wanted} break
  set pitch [expr {round($pitch * 0.9)}]
}
puts [format "spare islands: %d at a pitch of %.1f um, %d wanted for %d cells, %d ports with no room near" \
  [llength $islands] [expr {$pitch / double($dbu)}] $wanted $cell_count $ports_apart]

# the islands' cells
set enable_net [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
if {$enable_net eq "NULL" || $clock_net eq "NULL"} {
  error "spare flops need the nets of ports clk and scan_en"
}

proc region_group {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

set index 0
set spares 0
foreach island $islands {
  lassign $island x0 y0 x1 y1
  set prefix [format spare_i%02d $index]
  set group [region_group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set flops 0
  set placed {}
  foreach line $spare_lines row_y [list $y0 [expr {$y0 + $row_height}]] {
    set x $x0
    foreach type $line {
      set master [spare_master $type]
      set kind [string tolower [regsub {x[0-9]+$} $type {}]]
      if {$kind eq "sdfh"} {
        set kind flop$flops
        incr flops
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      lappend placed $inst
      incr x [$master getWidth]
      incr spares
    }
  }
  foreach inst $placed {
    set type [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match TIELO* $type]} {
        if {$pin eq "L"} { $iterm connect $tie_net }
      } elseif {[string match SDFH* $type]} {
        switch $pin {
          D { $iterm connect $tie_net }
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # The tree builder stops on a flop that may not be touched, so only the
    # gates and ties are held against repair.
    if {![string match SDFH* $type]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
puts "spare cells: $spares in [llength $islands] islands"

save_stage
