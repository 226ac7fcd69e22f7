# The source streams come down over the front end, with the clock in their
# midst, where the tree will start. The output leaves east beside the
# collector, and the read-return bus crosses the stripes from west to east
# on M6.
set front_span [format %.3f-%.3f $front_x [expr {$front_x + $front_width}]]
set band_span [format %.3f-%.3f $band_bottom [lindex $die_area 3]]
set stripe_span [format %.3f-%.3f $stripe_bottom $stripe_top]

set_io_pin_constraint -pin_names [get_ports {src_* clk}] -region top:$front_span
set_io_pin_constraint -pin_names [get_ports {rst_n scan_* test_mode}] -region top:*
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:$band_span
set_io_pin_constraint -pin_names [get_ports {rr_out_*}] -region right:$stripe_span
set_io_pin_constraint -pin_names [get_ports {rr_in_* fab_clk fab_rst_n}] -region left:$stripe_span

# The M6 straps of the grid run out to both side edges in pairs every
# 6 um, so the pins there keep clear of each pair. Pins three tracks apart
# leave room for the vias that reach them.
set pin_clearance 0.2
set excluded {}
for {set center [expr {[lindex $core_area 1] + $cross_strap_offset}]} {$center < [lindex $die_area 3]} \
    {set center [expr {$center + $cross_strap_pitch}]} {
  set low [expr {$center - $cross_strap_width / 2 - $pin_clearance}]
  set high [expr {$center + 1.5 * $cross_strap_width + $cross_strap_spacing + $pin_clearance}]
  foreach edge {left right} {
    lappend excluded -exclude [format %s:%.3f-%.3f $edge $low $high]
  }
}

# The 1.15 GHz grade keeps the base's pins shape for shape, so that it drops
# into the same floorplan of the SoC. The pin placer follows the netlist,
# which differs between the grades, so the grade copies the pins of the
# base's floorplan (BASE_PIN_DEF) instead.
if {$speed_grade eq "base"} {
  place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 1.0 -min_distance 3 -min_distance_in_tracks {*}$excluded
} else {
  set source [open $::env(BASE_PIN_DEF)]
  set text [read $source]
  close $source
  regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> base_units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> base_pins
  set block [ord::get_db_block]
  if {$base_units != [$block getDefUnits]} {
    error "$::env(BASE_PIN_DEF) is in $base_units units a micron, the database in [$block getDefUnits]"
  }
  set tech [[ord::get_db] getTech]
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {- name layer left bottom right top x y} [regexp -all -inline -- $pattern $base_pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "the base's pin $name is no port of the grade"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$copied != $signal_ports} {
    error "$copied pins copied from the base for $signal_ports signal ports"
  }
  puts "pins: $copied copied from the base's floorplan"
}
