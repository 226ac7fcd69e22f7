include = "signoff/vrt_stripe_1150.limits.toml"
design = "designs/vrt_stripe_1150.json"

[files]
synth = "build/1150/vrt_stripe/1_synth.v"
def = "build/1150/vrt_stripe/6_final.def"
gds = "build/1150/vrt_stripe/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vrt_stripe_func.sdc"]
vars = { speed_grade = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/vrt_stripe_shift.sdc"]

# partition port budgets (see Constraints, Partition ports)
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.5896]
output_ns = [0.0, 0.5896]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.5896]
output_ns = [0.0, 0.5896]

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.5896]
output_ns = [0.0, 0.5896]

[[timing.port]]
name = "rel_row*"
modes = ["func"]
output_ns = [0.0, 0.5896]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.5896]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5896]
output_ns = [0.0, 0.5896]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# the neighbour ties are constants of each instance
[[crossing]]
scheme = "static"
from = ["has_west", "has_east"]
reason = "tied to a constant by the top for each stripe copy"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches no logic at any level; the port is kept for the SoC's test controller"
