source flow/scripts/platform.tcl
load_stage
load_constraints
# the wire estimates are kept for timing across the levels at placement
estimate_parasitics -placement -spef_file [file rootname $::env(IN_DB)].spef

write_report $::env(OUT_REPORT)
