# Global placement

source flow/load.tcl
read_stage 2_4_scan

# Estimate wires on the router's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Leave scan_en to its own tree, which the stitching builds by location
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable

# Place by timing at the stage's density. The placer's own buffering is not
# kept: on release 1.5 it added 8,280 buffers (558 um2) on wires estimated
# from a rough placement, ahead of the repair stage (run r31).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1 -random_seed $place_seed
unset_dont_touch $scan_enable

save_stage 3_1_place_global
