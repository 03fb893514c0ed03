# ECO routing

source flow/corners.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
source tools/pnr_eco.tcl
read_clocked_stage eco_4_scan
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
foreach part {eco_changes eco_changes_place eco_changes_clock eco_changes_scan} {
  source $out/$part.tcl
}

set block [ord::get_db_block]
set started [clock seconds]
set reports $out/reports
file mkdir $reports

# Collect the nets to route: every changed net that still exists, and any
# net without a wire. Nets of one pin get no route.
set targets [dict create]
set gone 0
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
  } else {
    dict set targets $name $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
    dict set targets [$net getName] $net
  }
}
set single 0
dict for {name net} $targets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict unset targets $name
    incr single
  }
}
puts "eco_route: [dict size $targets] nets to route, $single of one pin, $gone listed nets no longer exist"

# Take the wires off the changed nets inside an incremental session, so that
# global routing routes them again and leaves the others' guides alone
global_route -start_incremental
set destroyed 0
dict for {name net} $targets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco_route: destroyed the wires of $destroyed nets, global route done"

# Stop on overflow, as the flow's global route does
set overflows [count_violations $reports/eco_congestion.rpt 1]
if {$overflows} {
  error "eco_route: global route overflows on $overflows gcell edges, see $reports/eco_congestion.rpt"
}

# Check that every target has guides to follow
set unguided {}
dict for {name net} $targets {
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets have no guides after global route: [lrange $unguided 0 9]"
}

# Route in detail on the flow's layers. A router that finds no access to a
# pin stops; the nets it names have their wires taken off and it starts again.
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $route_seed -verbose 1]
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_options} message]} {
    break
  }
  set stuck [pin_access_nets $message]
  if {![llength $stuck] || $attempt > $eco_route_retries} {
    error "eco_route: detailed route failed: $message"
  }
  foreach net $stuck {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  puts "eco_route: no pin access on [llength $stuck] nets, their wires taken off, attempt [expr {$attempt + 1}]"
}
if {[count_wiring_faults] > 0} {
  detailed_route -output_drc $reports/eco_route_drc.rpt {*}$route_options
  set faults [count_wiring_faults]
  if {$faults > 0} {
    error "eco_route: $faults opens or dead ends left in the wires"
  }
}

# Count what the router left
write_route_violations $reports/eco_route_drc.rpt
set violations [count_violations $reports/eco_route_drc.rpt]
if {$violations} {
  error "eco_route: $violations router violations, see $reports/eco_route_drc.rpt"
}

save_stage eco_5_route
set additions [open $out/eco_changes_route.tcl w]
puts $additions [list lappend eco_rerouted_nets {*}$rerouted]
close $additions
puts "eco_route: routed [dict size $targets] nets, [llength $rerouted] more after pin access failures, $violations router violations, [expr {[clock seconds] - $started}] s"
