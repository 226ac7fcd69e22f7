source flow/scripts/platform.tcl
load_stage
load_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
