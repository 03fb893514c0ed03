# Detailed route

source flow/corners.tcl
read_clocked_stage 5_1_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
read_guides $out/5_1_global_route.guide

# Route on the tracks of M2 to M7 and write what is left over
set reports $out/reports
file mkdir $reports
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $route_seed -verbose 1]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

# Route once more where the first pass left opens or dead ends
if {[count_wiring_faults] > 0} {
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
  count_wiring_faults
}

# Mend what extraction shows of hold, and route the mended nets again. The
# margin of the earlier stages holds on estimates, which the extracted wires
# can undercut by a few ps at the fast corner.
repair_routed_hold $routed_hold_margin $platform/rcx_patterns.rules
count_wiring_faults

# Check the final wires again and count what the router left
write_route_violations $reports/route_drc.rpt
set violations 0
set drc [open $reports/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
puts "5_2_detailed_route: $violations router violations"

# Save before extraction, which drops the router's patches
save_stage 5_2_detailed_route

extract_routed $platform/rcx_patterns.rules
report_corners 5_2_detailed_route
report_size 5_2_detailed_route
report_clock_latency -clock clk
