# Detailed route

source flow/corners.tcl
read_clocked_stage 5_1_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
read_guides $out/5_1_global_route.guide

# Keep V4 and M5 out of a band in front of the register files' pins. A via
# dropped onto a pin needs a minimum-area patch that runs into the macro's own
# M4 supply stripes 24 nm away, so the router must reach each pin on M4 from
# outside. The band ends at the pins' inner end, clear of the macro grid's vias.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band [ord::microns_to_dbu $pin_band_width]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_band_masters} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  if {$x0 == [[$inst getBBox] xMin]} {
    set x0 [expr {$x0 - $band}]
  } else {
    set x1 [expr {$x1 + $band}]
  }
  foreach name $pin_band_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
  puts [format "pin band of %s on %s: x %.3f to %.3f, y %.3f to %.3f" [$inst getName] $pin_band_layers \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}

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

# Read the constraints again on extracted wires, so that the port budgets
# count from a register at the mean arrival of the routed tree
extract_routed $platform/rcx_patterns.rules
read_constraints
set_clock_wires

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
