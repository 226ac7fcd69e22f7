source flow/scripts/platform.tcl
load_stage
load_constraints

# A first placement by wire length alone gives the scan stitch its places.
global_placement -density $place_density
check_macros

save_stage
