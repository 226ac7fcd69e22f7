source flow/scripts/platform.tcl
load_stage
load_constraints
estimate_parasitics -placement

write_report $::env(OUT_REPORT)
