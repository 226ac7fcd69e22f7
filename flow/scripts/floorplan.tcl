source flow/scripts/platform.tcl
load_netlist $::env(IN_DB)

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
load_constraints

# macros and pins, by level
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

save_stage
