# Once the clock tree stands, estimates foretell extraction from the kit's
# rules. With set_wire_rc alone they put the tree's latency at FF about 40%
# over the extracted one, and hold repaired on them failed after routing.
proc hook_estimates {} {
  set_extraction_rules_file $::rc_rules
}

# Repair on extracted parasitics, with the changed nets routed again. Plain
# repair_timing after extraction went by estimates and found one hold miss
# where extraction showed hundreds.
proc hook_routed_repair {} {
  repair_routed_timing -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::rc_rules] \
    -repair_args {-skip_buffer_removal} \
    -route_args [list -bottom_routing_layer $::route_min_layer -top_routing_layer $::route_max_layer \
                   -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
}
