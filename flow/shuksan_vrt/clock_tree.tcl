source flow/scripts/platform.tcl
load_stage
load_constraints
estimate_parasitics -placement

# The fences held the top's logic where global placement put it. They also
# keep out every cell of no group, so the tree's buffers would stand outside
# the read-return channels, up to 70 um from their registers. The cells are
# placed by now, and the fences go before the tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The repairs from here on would also buffer the nets over the partitions
# against crosstalk, which no limit asks for. On the global routes that
# took 8,600 buffers and filled the channel above stripe 2. The hook turns
# those cures off, and the database keeps the setting for the later stages.
run_hook no_noise_cures

# The partitions' clock pins stay on the tree as sinks. Their views give the
# tree inside each partition as its minimum and maximum clock tree path,
# which the tree builder takes as the pin's insertion delay, so each
# partition pin is reached that much earlier than the top's registers and
# the registers of all levels are balanced together.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before timing repair.
set clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_slack "after the tree"

# Latency and skew at each corner, the top's registers alone and with the
# partitions' own trees added at their pins
foreach corner $corners {
  report_clock_latency -corner $corner
  report_clock_latency -corner $corner -include_internal_latency
  report_clock_skew -corner $corner -include_internal_latency
}
foreach partition [get_cells -filter "ref_name =~ vrt_*" *] {
  set pin [get_pins [get_full_name $partition]/clk]
  puts [format "clock pin %s: %.1f ps late at SS, %.1f ps early at FF" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "after repair"

save_stage
