source flow/scripts/platform.tcl
load_stage

# The tops were routed against revision A's abstract, whose obstructions are
# the front end's wires bloated and merged, and they run in the gaps between
# them. Revision B's new wires keep clear of the tops' wires, but bloated
# they would cover some, so this abstract holds the wires' own shapes.
write_abstract_lef -bloat_factor 0 $::env(OUT)
