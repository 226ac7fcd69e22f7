source flow/scripts/platform.tcl

# the spliced DEF as the stage's database
read_def $::env(IN_DEF)
save_stage

# The route session saw the held obstructions as well, and counted where
# they meet held wires. The spliced layout alone must be clean.
set violations $build_dir/reports/eco_route_check.rpt
drt::check_drc -output_file $violations
set count [router_violations $violations]
puts "design rule violations of the spliced layout: $count"
if {$count} {
  error "$count design rule violations, see $violations"
}
