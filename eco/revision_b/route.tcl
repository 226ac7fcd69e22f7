source flow/scripts/platform.tcl
set clock_tree_built 1
load_stage
load_constraints

# The router wires the nets that the change left without wires and keeps
# the others as they are, moving them only where it must.
set violations $build_dir/reports/eco_route_drc.rpt
detailed_route -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $violations
puts "router violations: [router_violations $violations]"

# The held top wires go once the wires are laid, since the front end's
# abstract would take them as its own obstructions and the tops' wires
# would then short them. The start has no obstruction of its own.
set block [ord::get_db_block]
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "top wires released: [llength $obstructions]"

save_stage
