source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints

# Any overflow stops the stage: the layout must route as placed.
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global routes"

# repair on the routed wires, with the routes kept up to date
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair"
write_report $build_dir/reports/global_route_timing.rpt

save_stage
