include = "signoff/shuksan_vrt_eco.limits.toml"
design = "designs/shuksan_vrt.json"
patience = 3

# build: the folder of the base and its partitions; eco: the change's own
[vars]
build = "build"
eco = "build/shuksan_vrt_eco"

[files]
synth = "$build/shuksan_vrt/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "vrt_proj"
lef = "$build/shuksan_vrt/routed_views/vrt_proj.lef"
gds = "$build/vrt_proj/6_final.gds"
lib = { slow = "$build/views/vrt_proj_ss.lib", fast = "$build/views/vrt_proj_ff.lib", typical = "$build/views/vrt_proj_tt.lib" }

[[macro]]
name = "vrt_stripe"
lef = "$build/shuksan_vrt/routed_views/vrt_stripe.lef"
gds = "$build/vrt_stripe/6_final.gds"
lib = { slow = "$build/views/vrt_stripe_ss.lib", fast = "$build/views/vrt_stripe_ff.lib", typical = "$build/views/vrt_stripe_tt.lib" }

# scan ports in functional mode: setup is a false path there (see Constraints)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# the base's constraints with the late change's budgets, patched by make
[[mode]]
name = "func"
sdc = ["$eco/constraints/shuksan_vrt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/shuksan_vrt_shift.sdc"]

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

# The change starts from the routed base and moves the exit's pins to the
# south edge. The rule of the change lets up to 1,500 cells of the top be
# resized, added or moved, so placement is not frozen here. The change's
# own budget check (make shuksan_vrt_eco-budget) counts those cells and
# holds the partitions' places, the supply wiring, the flops' clock leaves
# and the chains.
[frozen]
start = "$build/shuksan_vrt/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["rr_out_*"]
reason = "the late change moves the read-return exit from the east edge to the eastern third of the south edge"
