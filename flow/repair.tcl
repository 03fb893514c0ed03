# Timing repair

source flow/load.tcl
read_stage 3_2_scan_stitch

# Estimate wires from the placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement

# Buffer every input and output, so that no port drives or is driven by
# logic straight
buffer_ports -inputs -outputs

# Mend slew and load, then setup at the slow corner
repair_design
repair_timing -setup -setup_margin $timing_repair_setup_margin

save_stage 3_3_repair
