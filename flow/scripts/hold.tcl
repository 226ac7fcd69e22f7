source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints
estimate_parasitics -placement
report_slack "before hold repair"

# Hold is repaired at every corner, FF binding, with a margin for the
# routed wires. The memories ask for about 50 ps at their inputs.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "after hold repair"

save_stage
