source flow/scripts/platform.tcl

# The router moves neighbouring wires and clock trunks of a routed design,
# whatever their wire type or dont_touch says. This session therefore reads
# the edit stage's DEF, makes every net but the change's a special net with
# its own shapes as special wires, which the router never moves, and routes
# the change's nets alone. make then splices their wires into that DEF, so
# that every other line of it stays as the edit stage wrote it.
set edit_def [file rootname $::env(IN_DB)].def
read_def $edit_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set source [open [file rootname $::env(IN_DB)].nets]
while {[gets $source name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name of the change"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name of the change still has its wires"
  }
  dict set changed $name $net
}
close $source

# A held clock wire, and a net of the start with less than keep_slack of
# setup slack, keeps a free track on each side on M4 and up, where the long
# runs lie, and a clock wire its rule's extra spacing below, which a special
# wire does not carry. These are obstructions round its shapes. Without
# them a new wire ran 13 um on the track next to a trunk of the grade and
# moved the latency of half the sinks by 1 to 2.9 ps, and one beside an
# edge input of 17 ps slack took 11 ps of it. Kept on M2 and M3 too, they
# closed the way into pins of the readout. The router counts where these
# obstructions meet their own wire among the held shapes.
set keep_slack 100.0
set tight {}
set source [open $::env(START_SLACK)]
while {[gets $source line] >= 0} {
  lassign $line name slack
  if {$slack < $keep_slack} {
    dict set tight $name 1
  }
}
close $source
set extra_spacing {}
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0 && [$layer getRoutingLevel] >= [[$tech findLayer $route_min_layer] getRoutingLevel]} {
      dict set extra_spacing [$rule getName] [$layer getName] $extra
    }
  }
}
set track_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $clock_route_min_layer] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $route_max_layer] getRoutingLevel]} {
    lappend track_layers $layer
  }
}
set spacing_shapes 0
set shape [odb::dbShape]
set shapes_of [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has pins but no wires in the start"
    }
    continue
  }
  set rule [$net getNonDefaultRule]
  set bloat {}
  if {$rule ne "NULL" && [dict exists $extra_spacing [$rule getName]]} {
    set bloat [dict get $extra_spacing [$rule getName]]
  }
  if {[$net getSigType] eq "CLOCK" || [dict exists $tight [$net getName]]} {
    foreach layer $track_layers {
      set extra [$layer getPitch]
      if {![dict exists $bloat [$layer getName]] || [dict get $bloat [$layer getName]] < $extra} {
        dict set bloat [$layer getName] $extra
      }
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes_of begin $wire
  while {[$shapes_of next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set layer [$shape getTechLayer]
      set box [$shape getBox]
      odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      if {[dict exists $bloat [$layer getName]]} {
        set extra [dict get $bloat [$layer getName]]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
          [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
        incr spacing_shapes
      }
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "nets held: $held with $held_shapes shapes, $spacing_shapes obstructions for the spacing of clock wires and of [dict size $tight] nets below $keep_slack ps of slack"

# The tops route over the stripe where its abstract leaves tracks free,
# and their wires there, over every copy of the stripe, are held as
# obstructions. Where a wire lands on a pin of the stripe, the part next to
# the pin is left out, since it meets the pin itself.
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
set top_shapes 0
set pin_wires 0
while {[gets $source line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  set whole [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set pieces [list $whole]
  if {[dict exists $pin_boxes $layer]} {
    foreach cut [dict get $pin_boxes $layer] {
      set pieces [concat {*}[lmap piece $pieces {box_minus $piece $cut}]]
    }
  }
  if {$pieces ne [list $whole]} {
    incr pin_wires
  }
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $px0 $py0 $px1 $py1
      incr top_shapes
    }
  }
}
close $source
puts "top wires held: $top_shapes shapes, $pin_wires of them cut back from a pin"

set_routing_layers -signal $route_min_layer-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
global_route -verbose

set violations $build_dir/reports/eco_route_drc.rpt
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $violations
puts "router violations: [router_violations $violations]"

# The router's count also holds places where a held wire meets a held
# obstruction: a top's wire that lands on a stripe pin of the wire's own
# net, or the free tracks kept round the wire itself. Only violations on
# the change's nets are the change's, and the load stage checks the
# spliced layout alone.
set source [open $violations]
set own 0
set others 0
while {[gets $source line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set mine 0
  foreach item $sources {
    if {[regexp {^net:(.+)$} $item -> name] && [dict exists $changed $name]} {
      set mine 1
    }
  }
  if {$mine} {
    incr own
  } else {
    incr others
  }
}
close $source
puts "router violations on the change's nets: $own, of held wires and obstructions: $others"
if {$own} {
  error "$own router violations on the change's nets, see $violations"
}

# Only the change's nets may carry regular wires now, and each of them
# with two pins or more must have some.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $changed $name]} {
    if {[$net getWire] ne "NULL"} {
      error "net $name was routed but is not the change's"
    }
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net $name of the change was left without wires"
  }
}
write_def $::env(OUT_DEF)
