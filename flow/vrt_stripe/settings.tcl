# core in sites and rows, 0.054 x 0.27 um, with a margin to the die
set core_sites 1215
set core_rows 426
set core_margin 0.54
set core_area [list $core_margin $core_margin \
  [expr {$core_margin + $core_sites * 0.054}] [expr {$core_margin + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + $core_margin}] [expr {[lindex $core_area 3] + $core_margin}]]
set target_utilization 0.53

# Macro columns. Each bank macro has signal pins 0.048 um from its lower and
# upper edges, so abutted macros leave a wire on the lowest pin too close to
# the obstruction of the macro below. A gap of four M4 tracks clears the
# wide-metal spacing of 0.072 um.
set macro_halo 2.0
set macro_gap 0.192
set column_top [expr {84.0 + $macro_gap}]
set macro_order {bank1 bank0}
set macro_columns {fg {west MY} bg {east R0}}

# The flag macros stand back to back at the middle of the north edge, each
# with its pins towards its own lane's side.
set flag_row {fg R0 bg MY}
set macro_names {
  fg {
    flags {g_layer\[0\].u_flags.u_ram}
    bank1 {g_layer\[0\].g_bank\[1\].u_band.u_ram}
    bank0 {g_layer\[0\].g_bank\[0\].u_band.u_ram}
  }
  bg {
    flags {g_layer\[1\].u_flags.u_ram}
    bank1 {g_layer\[1\].g_bank\[1\].u_band.u_ram}
    bank0 {g_layer\[1\].g_bank\[0\].u_band.u_ram}
  }
}

# pins
set edge_pin_span [list [expr {$core_margin + $column_top + 0.5}] [expr {[lindex $die_area 3] - 0.5}]]
set edge_pin_layer M4
set north_pin_layer M5

# routing and grid
set route_min_layer M2
set route_max_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976

# placement
set place_density 0.62
set max_placed_utilization 0.75

# Spare islands. The share is of the cells at the first global placement,
# which repair and the clock tree later grow by about 18% at this level.
set spare_pitch 20.0
set spare_reach 12.0
set spare_share 0.02

# scan
set scan_chains 4
