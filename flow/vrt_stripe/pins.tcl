# The edge exchange enters on M4 in the strip of each side edge above the
# macro column, since the macros block M1 to M4 below it. Everything else
# enters from the north on M5.
set edge_region [join $edge_pin_span -]
set_io_pin_constraint -pin_names [get_ports {edge_w_*}] -region left:$edge_region
set_io_pin_constraint -pin_names [get_ports {edge_e_*}] -region right:$edge_region
set_io_pin_constraint -pin_names [get_ports {upd_* rd_* rel_row* clk rst has_* scan_* test_mode}] -region top:*

place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -corner_avoidance 1.0
