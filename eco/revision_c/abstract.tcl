source flow/scripts/platform.tcl
load_stage

# The tops were routed against the start's abstract, whose obstructions are
# the stripe's wires bloated and merged, and their wires run in the gaps.
# A bloated new wire could close a gap over a top's wire, so make merges
# this abstract with one of the wires' own shapes where the tops run.
set out [file rootname $::env(OUT)]
write_abstract_lef $out.bloated.lef
write_abstract_lef -bloat_factor 0 $out.exact.lef
