include = "signoff/shuksan_vrt.limits.toml"
design = "designs/shuksan_vrt_c.json"
patience = 3

[files]
synth = "build/shuksan_vrt/1_synth.v"
def = "build/revision_c/shuksan_vrt/6_final.def"
gds = "build/revision_c/shuksan_vrt/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "vrt_proj"
lef = "build/revision_b/shuksan_vrt/routed_views/vrt_proj.lef"
gds = "build/revision_b/vrt_proj/6_final.gds"
report = "build/signoff/vrt_proj_b/report.json"
lib = { slow = "build/revision_b/views/vrt_proj_ss.lib", fast = "build/revision_b/views/vrt_proj_ff.lib", typical = "build/revision_b/views/vrt_proj_tt.lib" }

[[macro]]
name = "vrt_stripe"
lef = "build/revision_c/shuksan_vrt/routed_views/vrt_stripe.lef"
report = "build/signoff/vrt_stripe_c/report.json"
gds = "build/revision_c/vrt_stripe/6_final.gds"
lib = { slow = "build/revision_c/views/vrt_stripe_ss.lib", fast = "build/revision_c/views/vrt_stripe_ff.lib", typical = "build/revision_c/views/vrt_stripe_tt.lib" }

# scan ports in functional mode: setup is a false path there (see Constraints)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[mode]]
name = "func"
sdc = ["constraints/shuksan_vrt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shuksan_vrt_shift.sdc"]

# resets are asynchronous pins, each into its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in the top"

# The scan inputs of the partitions reach no register in the functional
# mode, where scan_en holds every chain, and setup from them is cut there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_proj.scan_in", "u_stripe*.scan_in"]
modes = ["func"]
reason = "scan chain inputs, held by scan_en in the functional mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Revision C's top is the routed top of release 1.3, timed with revision
# B's front end views and revision C's stripe views and merged with their
# GDS. No top cell changes. The start is release 1.3's routed top, written
# as a database by the open tool (make revision_c-layouts).
[frozen]
start = "build/revision_c/shuksan_vrt/frozen_start.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision C changes the stripes only, by metal"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
