# Once the clock tree stands, estimates follow the kit's extraction rules
# rather than set_wire_rc. On the stripe, setup after extraction came out at
# +7.6 ps with them and +3.5 ps without, with hold alike.
proc hook_estimates {} {
  set_extraction_rules_file $::rc_rules
}

# Setup and hold repair on extracted parasitics, with the changed nets
# routed again. repair_timing alone would go by estimates, since the timer
# takes extraction only through SPEF.
proc hook_routed_repair {} {
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::rc_rules] \
    -repair_args {-skip_buffer_removal} \
    -route_args [list -bottom_routing_layer $::route_min_layer -top_routing_layer $::route_max_layer \
                   -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
}

# The repairs also buffer nets over hardened blocks against crosstalk, which
# no limit of the specification asks for. At the top that took 8,600
# buffers, filled the channel above stripe 2 and left the router with 1,745
# violations, so the top's clock-tree stage turns those cures off.
proc hook_no_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
