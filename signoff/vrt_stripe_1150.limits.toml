kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# specified macro power
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 1.5 }

# core clock, 1.15 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8696

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.030]
