# core in sites and rows, 0.054 x 0.27 um, with a margin to the die
set core_sites 1034
set core_rows 104
set core_margin 0.54
set core_area [list $core_margin $core_margin \
  [expr {$core_margin + $core_sites * 0.054}] [expr {$core_margin + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + $core_margin}] [expr {[lindex $core_area 3] + $core_margin}]]
set target_utilization 0.58

set macro_halo 0

# pins
set north_pin_layer M5

# routing and grid
set route_min_layer M2
set route_max_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976

# placement
set place_density 0.66
set max_placed_utilization 0.75

# Spare islands. The share is of the cells at the first global placement,
# which repair and the clock tree later grow by about 21% at this level.
set spare_pitch 20.0
set spare_reach 12.0
set spare_share 0.02

# scan
set scan_chains 4
