kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock of the 1.15 GHz grade, fabric clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8696

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.035]

# source streams
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# read-return pass-through
[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, scaled to two projection lanes
[[goal]]
figure = "field_cycles_two_lanes"
value = "bench_field_cycles * bench_lanes / 2"
max = 34000

# outline: the partitions at their starting utilization, channels of at most 12 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 51500

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
