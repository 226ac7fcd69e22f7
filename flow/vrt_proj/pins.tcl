# The source streams come down from the north edge. Requests leave from the
# south edge towards the crossbar and the stripes, where rel_row comes back.
set_io_pin_constraint -pin_names [get_ports {src_* clk rst scan_* test_mode}] -region top:*
set_io_pin_constraint -pin_names [get_ports {req_* rel_row*}] -region bottom:*

place_pins -hor_layers M4 -ver_layers $north_pin_layer -corner_avoidance 1.0
