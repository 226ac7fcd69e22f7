# partition outlines, as the partitions' own settings give them
proc partition_die {partition} {
  set reader [interp create]
  $reader eval [list source flow/$partition/settings.tcl]
  set die [$reader eval {set die_area}]
  interp delete $reader
  return $die
}

set stripe_width [lindex [partition_die vrt_stripe] 2]
set stripe_height [lindex [partition_die vrt_stripe] 3]
set front_width [lindex [partition_die vrt_proj] 2]
set front_height [lindex [partition_die vrt_proj] 3]

# The partitions' pins lie on M4 and M5 tracks 0.048 um apart, so every
# partition stands on that pitch to keep its pins on the top's tracks.
set pin_pitch 0.048
proc on_pitch {value} {
  format %.3f [expr {ceil($value / $::pin_pitch - 1e-6) * $::pin_pitch}]
}

# channels and the north band
set site_width 0.054
set row_height 0.27
set core_margin 0.54
set stripe_count 4
set channel 10.0
set band_channel 10.0
set north_gap 2.7

# core and die
set core_sites [expr {int(ceil(($stripe_count * $stripe_width + ($stripe_count + 1) * $channel) / $site_width))}]
set core_rows [expr {int(ceil(($stripe_height + $band_channel + $front_height + $north_gap) / $row_height))}]
set core_area [list $core_margin $core_margin \
  [format %.3f [expr {$core_margin + $core_sites * $site_width}]] \
  [format %.3f [expr {$core_margin + $core_rows * $row_height}]]]
set die_area [list 0 0 [format %.3f [expr {[lindex $core_area 2] + $core_margin}]] \
  [format %.3f [expr {[lindex $core_area 3] + $core_margin}]]]

# partition places, lower left corners
set stripe_bottom [on_pitch [lindex $core_area 1]]
set stripe_top [expr {$stripe_bottom + $stripe_height}]
set stripe_x {}
for {set index 0} {$index < $stripe_count} {incr index} {
  lappend stripe_x [on_pitch [expr {[lindex $core_area 0] + $channel + $index * ($stripe_width + $channel)}]]
}
set front_x [on_pitch [expr {([lindex $die_area 2] - $front_width) / 2}]]
set front_y [on_pitch [expr {[lindex $core_area 3] - $north_gap - $front_height}]]
set band_bottom [expr {$stripe_top + $band_channel}]
set macro_halo 1.08

# crossbar queues in a strip of the band above each stripe
set queue_band_height 18.0

# read-return stages, and room for the late change
set late_room_height 30.0
set late_track_width 30.0

# routing and grid
set route_min_layer M2
set route_max_layer M7
set rail_width 0.018
set top_strap_width 0.12
set top_strap_spacing 0.072
set top_strap_pitch 5.952
set cross_strap_width 0.288
set cross_strap_spacing 0.096
set cross_strap_pitch 6.0

# The IR check draws a partition's current at the middle of each of its M5
# pins. One pair of M6 straps therefore straddles the stripes' centre line,
# ground below, and the pattern repeats from there.
set cross_strap_offset [format %.3f [expr {fmod($stripe_bottom + $stripe_height / 2 \
  - [lindex $core_area 1] - ($cross_strap_width + $cross_strap_spacing) / 2, $cross_strap_pitch)}]]

# The M7 straps stand 6 um apart, since each stripe draws about 50 mW
# through the grid over it alone, and at 12 um the drop to the stripes was
# 3.8%.
set supply_strap_width 0.544
set supply_strap_spacing 0.128
set supply_strap_pitch 6.0

# placement: the partitions set the outline, so the top's rows are far
# from full
set target_utilization 0.16
set place_density 0.60
set max_placed_utilization 0.30

# Spare islands. The share is of the cells at the first global placement,
# which repair and the clock tree later grow by about 94% at this level.
set spare_pitch 20.0
set spare_reach 12.0
set spare_share 0.03

# scan: three core chains and one fabric chain after the partitions' twenty
set scan_chains 4
set scan_chain_plan {
  clk {20 21 22}
  fab_clk {23}
}

# partition views, once the platform's cells are read; the floorplan check
# sources these settings before any library
if {[info exists lib_dir]} {
  source flow/shuksan_vrt/views.tcl
}
