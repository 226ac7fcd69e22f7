source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints

# The estimates before routing put the tree's latency and some port paths
# well off the extracted figures, so hold and setup are repaired once more
# on extracted wires, and the changed nets are routed again. The stage
# extracts nothing itself, since extraction drops the router's patches.
if {![run_hook routed_repair]} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
}
check_placement -verbose
set violations $build_dir/reports/route_repair_drc.rpt
detailed_route -check_only -output_drc $violations
puts "router violations: [router_violations $violations]"

save_stage
