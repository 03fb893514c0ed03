# Place-and-route hooks

# The layout scripts reach the commands and options that are laypnr's own
# through these procedures, so that another router needs only this file.

# Keep nets to a range of routing layers
proc keep_routing_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Build clock trees below the given nets, with skew and slew bounded
proc build_clock_trees {nets buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -root_buf $root_buffer \
    -max_skew $max_skew -max_slew $max_slew
}

# Extract the routed wires for the timer
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Count opens and dead ends in the routed wires
proc count_wiring_faults {} {
  return [check_wiring]
}

# Mend hold on extracted wires, at the ends that miss the margin only, and
# route the changed nets again
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
}

# Write the router's violations without routing
proc write_route_violations {file} {
  detailed_route -check_only -output_drc $file
}

# Time the inputs of a gate that share one net one at a time, as the
# sign-off timer does, when the timing models are written
proc time_inputs_apart {} {
  set_joint_inputs 0
}
