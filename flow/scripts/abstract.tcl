source flow/scripts/platform.tcl
load_stage

write_abstract_lef $::env(OUT)
