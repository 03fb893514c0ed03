# ECO timing repair

source flow/corners.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
source tools/pnr_eco.tcl
read_clocked_stage eco_5_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
foreach part {eco_changes eco_changes_place eco_changes_clock eco_changes_scan eco_changes_route} {
  source $out/$part.tcl
}

set block [ord::get_db_block]
set started [clock seconds]
set reports $out/reports
file mkdir $reports
foreach name $eco_new_insts {
  set is_new($name) 1
}

# Find the nets that the change touched: those listed and those of new cells
set free_nets [dict create]
foreach name $eco_changed_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set free_nets $name 1
  }
}
foreach name $eco_new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set free_nets [$net getName] 1
    }
  }
}
puts "eco_repair: [llength $eco_new_insts] new cells, [dict size $free_nets] touched nets"

# Print the worst setup and hold slack at both corners, of the whole block
# and of the paths through the new cells, and keep those paths
proc report_touched {stage} {
  set pins [get_pins -of_objects [get_cells $::eco_new_insts]]
  foreach corner {ss ff} {
    set scene [sta::find_corner $corner]
    foreach {check path} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $path] * 1e12}]
      set touched [find_timing_paths -through $pins -path_delay $path -corner $corner -group_path_count 1]
      set near "none"
      if {[llength $touched]} {
        set near [format "%.1f ps" [get_property [lindex $touched 0] slack]]
      }
      puts [format "%s %s %s: worst slack %.1f ps, through new cells %s" $stage $corner $check $worst $near]
      report_checks -through $pins -corner $corner -path_delay $path -group_path_count 5 -format full_clock_expanded \
        > $::reports/${stage}_${corner}_$path.txt
    }
  }
}
extract_routed $platform/rcx_patterns.rules
report_touched eco_repair_before

# Hold every start cell and every untouched net, so that repair works on the
# new cells and the touched nets alone
set held_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco_repair: held [llength $held_insts] start cells and [llength $held_nets] nets"

# Note each free net's pins and each cell's place and master, to find what
# repair changes
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set net_pins [dict create]
foreach name [dict keys $free_nets] {
  dict set net_pins $name [pin_list [$block findNet $name]]
}
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Mend slew and load, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $timing_repair_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin

# Give the held objects back, and legalize the new and added cells with the
# start cells locked
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set movable {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || ![dict exists $cell_state [$inst getName]]} {
    lappend movable $inst
  }
}
legalize_among_locked eco_repair $movable

# Find what repair changed: added and removed cells, moved or resized new
# cells, and nets whose pins changed or that have no wire yet
set added {}
set removed {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cell_state $name]} {
    lappend added $name
  } elseif {$state ne [dict get $cell_state $name]} {
    if {![info exists is_new($name)]} {
      error "eco_repair: start cell $name changed from [dict get $cell_state $name] to $state"
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name cell} $cell_state {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
dict for {name pins} $net_pins {
  set net [$block findNet $name]
  if {$net ne "NULL" && [pin_list $net] ne $pins} {
    dict set changed $name 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] 1
  }
}
puts "eco_repair: repair added [llength $added] cells, removed [llength $removed], changed [dict size $changed] nets"

# Route the changed nets again, as the ECO's route stage does
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -or_seed $route_seed -verbose 1]
set rerouted {}
if {[dict size $changed]} {
  global_route -start_incremental
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_repair_drc.rpt {*}$route_options} message]} {
      break
    }
    set stuck [pin_access_nets $message]
    if {![llength $stuck] || $attempt > $eco_route_retries} {
      error "eco_repair: detailed route failed: $message"
    }
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
    puts "eco_repair: no pin access on [llength $stuck] nets, their wires taken off, attempt [expr {$attempt + 1}]"
  }
}

# Route again until no antenna violation is left, since a rerouted long net
# can break the rule anew
for {set round 0} {1} {incr round} {
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "eco_repair: $antennas antenna violations"
  if {!$antennas} {
    break
  }
  if {$round >= $eco_antenna_rounds} {
    error "eco_repair: $antennas antenna violations left after $round rounds, see $reports/eco_antennas.rpt"
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_repair_drc.rpt {*}$route_options
}

# Check the wires and count what the router left
set faults [count_wiring_faults]
if {$faults} {
  error "eco_repair: $faults opens or dead ends left in the wires"
}
write_route_violations $reports/eco_repair_drc.rpt
set violations [count_violations $reports/eco_repair_drc.rpt]
if {$violations} {
  error "eco_repair: $violations router violations, see $reports/eco_repair_drc.rpt"
}

# Save before extraction, which drops the router's patches
save_stage eco_6_repair
set additions [open $out/eco_changes_repair.tcl w]
puts $additions [list lappend eco_new_insts {*}$added]
foreach name $removed {
  if {[info exists is_new($name)]} {
    puts $additions [list set eco_new_insts \[lsearch -all -inline -not -exact \$eco_new_insts $name\]]
  } else {
    puts $additions [list lappend eco_removed_insts $name]
  }
}
puts $additions [list lappend eco_changed_nets {*}[dict keys $changed]]
puts $additions [list lappend eco_rerouted_nets {*}$rerouted]
close $additions

foreach name $removed {
  set eco_new_insts [lsearch -all -inline -not -exact $eco_new_insts $name]
}
lappend eco_new_insts {*}$added
extract_routed $platform/rcx_patterns.rules
report_touched eco_repair_after
set setup_ss [expr {[sta::worst_slack_scene [sta::find_corner ss] max] * 1e12}]
set hold_ff [expr {[sta::worst_slack_scene [sta::find_corner ff] min] * 1e12}]
puts [format "eco_repair: added %d cells, rerouted %d nets, %d router violations, setup %.1f ps at SS, hold %.1f ps at FF, %d s" \
  [llength $added] [dict size $changed] $violations $setup_ss $hold_ff [expr {[clock seconds] - $started}]]
