source eco/platform.tcl
load_stage
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# the base as routed and extracted, against the new budgets
read_spef $::env(BASE_SPEF)
report_budgets base

# what the base holds before any edit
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

# stripes from west to east
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vrt_stripe" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set stripes $index [$inst getBBox]
  }
}
set west_box [dict get $stripes 2]
set east_box [dict get $stripes 3]
set channel_west [$west_box xMax]
set channel_east [$east_box xMin]

# The room for the exit's buffers is the placement blockage in the south
# end of the channel between stripes 2 and 3.
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east && [$box yMin] <= [$east_box yMin]} {
    lappend rooms $blockage
  }
}
if {[llength $rooms] != 1} {
  error "[llength $rooms] placement blockages at the south end of the channel between stripes 2 and 3"
}
set room [[lindex $rooms 0] getBBox]
set room_box [list [$room xMin] [$room yMin] [$room xMax] [$room yMax]]
puts "room for the exit's buffers: [lmap value $room_box {expr {$value / double($dbu)}}]"
odb::dbBlockage_destroy [lindex $rooms 0]

# The exit's tracks are the M7 blockage on the west of stripe 3.
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] == $channel_east && [$box yMin] <= [$east_box yMin]} {
    lappend reserved $obstruction
  }
}
if {[llength $reserved] != 1} {
  error "[llength $reserved] M7 blockages on the west edge of stripe 3"
}
set tracks_box [[lindex $reserved 0] getBBox]
set track_span [list [$tracks_box xMin] [$tracks_box xMax]]
puts "tracks for the exit: [lmap value $track_span {expr {$value / double($dbu)}}] um on M7"
odb::dbObstruction_destroy [lindex $reserved 0]

remove_fillers
global_route -start_incremental
suppress_message PPL 70

# Exit pins on M7, the lowest layer that runs north to south over the
# stripes, which close M1 to M5 and leave M6 to the east-west buses. M5 in
# the channel alone has about 200 tracks for the 321 pins. Each pin takes a
# free track within the reserved span, clear of the supply straps by their
# wide-metal spacing, and the span must lie in the eastern third of the
# south edge. The pins run west to east from rr_out_valid through
# rr_out_data[0] to rr_out_data[319], spread evenly over the free tracks.
set die [$block getDieArea]
set third_west [expr {[$die xMin] + 2 * [$die dx] / 3}]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $m7} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set pin_width [$m7 getWidth]
set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x - $pin_width / 2 < max([lindex $track_span 0], $third_west) || $x + $pin_width / 2 > [lindex $track_span 1]} continue
  set clear 1
  foreach strap $straps {
    lassign $strap west east
    set gap [expr {$pin_width / 2 + [$m7 getSpacing [expr {$east - $west}] 0]}]
    if {$x > $west - $gap && $x < $east + $gap} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $x
  }
}

set exit_ports [list [$block findBTerm rr_out_valid]]
foreach port [$block getBTerms] {
  if {[regexp {^rr_out_data\[(\d+)\]$} [$port getName] -> bit]} {
    lappend exit_bits [list $bit $port]
  }
}
foreach entry [lsort -integer -index 0 $exit_bits] {
  lappend exit_ports [lindex $entry 1]
}
set count [llength $exit_ports]
if {[llength $free_tracks] < $count} {
  error "[llength $free_tracks] free M7 tracks for $count exit pins"
}
puts "exit pins: $count on [llength $free_tracks] free M7 tracks"
set pin_x {}
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $free_tracks [expr {$index * [llength $free_tracks] / $count}]]
  set port [lindex $exit_ports $index]
  place_pin -pin_name [$port getName] -layer M7 -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  set box [$port getBBox]
  if {[$box yMin] != [$die yMin] || [$box xMin] < $third_west} {
    error "[$port getName] stands at [$box xMin] [$box yMin], off the eastern third of the south edge"
  }
  dict set pin_x [$port getName] $x
}

# The exit's buffers. Each bit runs from its stage-2 register through an
# inverter and buffers to its port. The buffer at the port moves into the
# room, those that served the east exit go, and those in the channel stay.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  if {[llength [$output getBTerms]]} {
    error "[$inst getName] drives a port"
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set port_buffers {}
set removed 0
foreach port $exit_ports {
  set chain {}
  set net [$port getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![is_buffer $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  for {set hop 0} {$hop < 2 && ![string match u_rr_pipe.*stage2* [string map {\\ {}} [$inst getName]]]} {incr hop} {
    set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
  }
  if {![string match u_rr_pipe.*stage2* [string map {\\ {}} [$inst getName]]]} {
    error "[$port getName] is not driven from a read-return stage-2 register"
  }
  if {![llength $chain]} {
    error "[$port getName] has no port buffer"
  }
  dict set port_buffers [$port getName] [lindex $chain 0]
  foreach inst [lrange $chain 1 end] {
    if {[lindex [$inst getLocation] 0] >= $channel_east} {
      remove_buffer $inst
      incr removed
    }
  }
}
puts "exit buffers: [dict size $port_buffers] moved into the room, $removed removed"

# The port buffers stand in the room on every other row, with a free
# site between them for the wires, in the order of their pins from west
# to east.
lassign $room_box room_x0 room_y0 room_x1 room_y1
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $room_y0 && [$box yMax] <= $room_y1 && [$box xMin] <= $room_x0 && [$box xMax] >= $room_x1} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
if {![llength $rows]} {
  error "no row crosses the room"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set buffer_pitch [expr {2 * [tcl::mathfunc::max {*}[lmap inst [dict values $port_buffers] {[$inst getMaster] getWidth}]]}]
set columns [expr {($room_x1 - $room_x0) / $buffer_pitch}]

# The room's buffers would lie out of reach of the base's spare islands, so
# one island of the same mix stands on two rows at the middle of their span,
# and the buffers skip the upper of those rows.
set buffer_rows [expr {([dict size $port_buffers] + $columns - 1) / $columns}]
set island_row [expr {2 * ($buffer_rows / 2) - 1}]
set free_rows {}
for {set index 0} {$index < [llength $rows]} {incr index 2} {
  if {$index != $island_row + 1} {
    lappend free_rows [lindex $rows $index]
  }
}

set index 0
foreach name [lsort -command {apply {{a b} {
  expr {[dict get $::pin_x $a] - [dict get $::pin_x $b]}
}}} [dict keys $port_buffers]] {
  set row [lindex $free_rows [expr {$index / $columns}]]
  if {$row eq ""} {
    error "the room holds no more than $index port buffers"
  }
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$room_x0 + ($index % $columns) * $buffer_pitch}]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  set inst [dict get $port_buffers $name]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setOrient [$row getOrient]
  $inst setPlacementStatus PLACED
  incr index
}

# The island holds the gates and ties of the mix. Its flops would be new
# sinks of the base's clock tree and new places in its chains, which stay
# as built.
set spare_lines {
  {INVx2 BUFx2 NAND2x1 NOR2x1 TIELOx1 TIEHIx1}
  {AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
}
set island_index 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_i(\d+)_} [$inst getName] -> number]} {
    set island_index [expr {max($island_index, [scan $number %d] + 1)}]
  }
}
set prefix [format spare_i%02d $island_index]
proc line_width {line} {
  set width 0
  foreach type $line {
    incr width [[[ord::get_db] findMaster ${type}_ASAP7_75t_R] getWidth]
  }
  return $width
}
set island_width [tcl::mathfunc::max {*}[lmap line $spare_lines {line_width $line}]]
set lower [lindex $rows $island_row]
set origin [lindex [$lower getOrigin] 0]
set island_x [expr {$room_x0 + ($room_x1 - $room_x0 - $island_width) / 2}]
set island_x [expr {$origin + (($island_x - $origin) / $site_width) * $site_width}]
set island_y [lindex [$lower getOrigin] 1]

set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
foreach line $spare_lines row [lrange $rows $island_row [expr {$island_row + 1}]] {
  set x $island_x
  foreach type $line {
    set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [regsub {x[0-9]+$} $type {}]]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[string match TIELO* $type]} {
        if {[[$iterm getMTerm] getName] eq "L"} { $iterm connect $tie_net }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    incr x [$master getWidth]
  }
}
$tie_net setDoNotTouch 1
puts "spare island $prefix at ([expr {$island_x / double($dbu)}], [expr {$island_y / double($dbu)}]) um, gates and ties"

# Cells of the base stay where they are while the new and moved ones are
# made legal.
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# Wires go from every net whose pins changed, moved or were resized, and
# only from those, so that the router takes up the rest as it stands.
proc touched_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]
        && [dict get $::start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      dict set nets $name $net
    }
  }
  foreach port [dict keys $::pin_x] {
    dict set nets $port [[$block findBTerm $port] getNet]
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
report_budgets "exit on global routes"

# Repair for the new budgets. The clock trees and the logic stay as they
# are, so repair only sizes gates and adds buffers. Registers are held,
# since a register sized up pushed its neighbours aside, flops among them,
# and the repair then changed 362 cells where 6 serve. A gate sized up may
# still shift to a free site nearby, which the change's budget counts.
global_route -start_incremental
repair_design
set_dont_touch [get_cells -filter is_sequential *]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp -skip_cell_moves \
  -skip_remap -few_cells
unset_dont_touch [get_cells -filter is_sequential *]
legalize
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_budgets repaired
report_worst_slack -max
report_worst_slack -min

save_stage
