source flow/scripts/platform.tcl
load_stage
load_constraints

# a buffer at every port that switches
buffer_ports -inputs -outputs
estimate_parasitics -placement

# slew, load and fanout, then setup at SS
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
report_worst_slack -max
report_tns

save_stage
