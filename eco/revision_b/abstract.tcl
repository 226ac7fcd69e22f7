source flow/scripts/platform.tcl
load_stage

# The tops were routed against revision A's abstract, whose obstructions are
# the front end's wires bloated and merged, and they run in the gaps between
# them on M2 to M5. Revision B's new wires keep clear of the tops' wires,
# but bloated they would cover some or come too close, so the abstract takes
# the wires' own shapes on those layers (make merges the two; the layers are
# REVISION_B_EXACT_LAYERS in revision_b.mk).
set out [file rootname $::env(OUT)]
write_abstract_lef $out.bloated.lef
write_abstract_lef -bloat_factor 0 $out.exact.lef
