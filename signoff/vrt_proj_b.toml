include = "signoff/vrt_proj.limits.toml"
design = "designs/vrt_proj_b.json"

[files]
synth = "build/revision_b/vrt_proj/1_synth.v"
def = "build/revision_b/vrt_proj/6_final.def"
gds = "build/revision_b/vrt_proj/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vrt_proj_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrt_proj_shift.sdc"]

# partition port budgets (see Constraints, Partition ports)
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "rel_row*"
modes = ["func"]
input_ns = [0.0, 0.663]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.663]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.663]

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

[[allow]]
what = "unread_input"
names = ["src_prev_data[31]", "src_next_data[31]"]
reason = "the src bit of a source record is ignored on input (Interface, Record and block formats)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode reaches no logic at any level; the port is kept for the SoC's test controller"

# Revision B is an ECO on the routed front end of revision A, which stays
# the start. The new flops join the clock tree's leaves as sinks, and the
# change may add, remove, resize or move at most 348, 5% of the start's 6,961
# placed cells without its spares; the goals below bound what sign-off counts, and the budget
# check (make vrt_proj_b-budget) counts the rest.
[frozen]
start = "build/vrt_proj/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_src_prev.pending_floor*", "u_src_prev.field_floor*", "u_src_next.pending_floor*", "u_src_next.field_floor*", "g_proj*.u_lane.step_keep*"]
reason = "revision B adds the vector floor's flops, each a new sink on an existing leaf of the clock tree"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 348
