# Global route

source flow/corners.tcl
read_clocked_stage 4_1_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Close the slots between stacked macros to global routing below M5, short of
# the pin edge. Wires that crossed a column through a 0.48 um slot overflowed
# there, and M5 to M7 cross the macros with room to spare.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set slots 0
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {[$low xMin] != [$high xMin] || [$low xMax] != [$high xMax] || $gap <= 0 || $gap > [ord::microns_to_dbu $slot_gap_max]} {
      continue
    }
    set x_min [ord::dbu_to_microns [$low xMin]]
    set x_max [ord::dbu_to_microns [$low xMax]]
    if {[string match *Y [$lower getOrient]]} {
      set x_max [expr {$x_max - $slot_pin_clearance}]
    } else {
      set x_min [expr {$x_min + $slot_pin_clearance}]
    }
    set region [list $x_min [ord::dbu_to_microns [$low yMax]] $x_max [ord::dbu_to_microns [$high yMin]]]
    foreach layer $slot_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr slots
  }
}
puts "closed $slots slots between stacked macros on $slot_layers"

# Count the overflowing edges that a congestion report lists, and stop on any
proc check_overflow {file} {
  set overflows 0
  if {[file exists $file]} {
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[string match "violation type*" $line]} {
        incr overflows
      }
    }
    close $report
  }
  puts "[file tail $file]: $overflows overflowing gcell edges"
  if {$overflows} {
    error "global route overflows on $overflows gcell edges, see $file"
  }
}

# Route without an early end to the rounds that remove overflow
set reports $out/reports
file mkdir $reports
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -verbose -congestion_iterations $global_route_iterations -congestion_report_file $reports/congestion.rpt
check_overflow $reports/congestion.rpt
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate. The port budgets count
# from the register nearest the mean clock arrival when they are read. Picked
# before the wires had parasitics, that register was clocked 6 to 12 ps late
# at ff on the routed wires, which hid that much hold on the clk ports.
read_constraints
set_clock_wires
estimate_parasitics -global_routing
report_corners 5_1_routed

# Mend slew, setup and hold on the routed estimate, and route the changed
# nets again. Both modes hold the test controls constant, so repair would
# leave their nets alone, while sign-off holds their slew in each mode: free
# them for the slew repair.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $routed_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $timing_repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_overflow $reports/congestion_repaired.rpt

save_stage 5_1_global_route
write_guides $out/5_1_global_route.guide

estimate_parasitics -global_routing
report_corners 5_1_global_route
report_size 5_1_global_route
report_clock_latency -clock clk
