# ECO clock connection

source flow/corners.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
source flow/scan.tcl
read_clocked_stage eco_2_place
foreach part {eco_changes eco_changes_place} {
  source $out/$part.tcl
}

set block [ord::get_db_block]
set started [clock seconds]
foreach name $eco_new_insts {
  set is_new($name) 1
}

# Collect the leaf nets of both trees: the nets of a tree buffer that drive
# the clock pins of the existing flops, each with its domain and sinks
set leaf_domain [dict create]
set leaf_sinks [dict create]
set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || ![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaf_domain $name]} {
    lassign [net_driver $net] kind driver
    dict set leaf_domain $name ""
    if {$kind eq "iterm" && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
      dict set leaf_domain $name [flop_domain $inst]
    }
  }
  set domain [dict get $leaf_domain $name]
  if {$domain in {clk hclk}} {
    lassign [$inst getLocation] x y
    dict lappend domain_flops $domain [list $x $y $name]
  }
}
foreach name [dict keys $leaf_domain] {
  dict set leaf_sinks $name [expr {[llength [[$block findNet $name] getITerms]] - 1}]
}
dict for {domain flops} $domain_flops {
  puts "eco_clock: $domain: [llength $flops] flops on [llength [lsort -unique [lmap flop $flops {lindex $flop 2}]]] leaf nets"
}

# Estimate the start tree's leaves from the placement, the same way that the
# changed leaves are judged below
estimate_parasitics -placement
set start_slew 0.0
dict for {name domain} $leaf_domain {
  if {$domain ne ""} {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set start_slew [expr {max($start_slew, [get_property $pin slew_max])}]
    }
  }
}
set slew_bound [expr {max($clock_max_slew, $start_slew)}]
puts [format "eco_clock: slowest start leaf %.1f ps on the placement estimate, bound %.1f ps" $start_slew $slew_bound]

# Take the nearest leaf of the flop's own clock that has room, judged by the
# distance from the new flop to that leaf's nearest sink. A start leaf keeps
# a new flop only while its estimated slew stays within the bound.
set reach [ord::microns_to_dbu $eco_clock_reach]
set new_reach [ord::microns_to_dbu $eco_clock_new_leaf_reach]
set connected 0
set changed_nets {}
set new_buffers {}
set closed [dict create]
set farthest 0
foreach entry $eco_new_flops {
  lassign $entry name domain
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_flop $inst]} {
    error "eco_clock: new flop $name is not a flop in the database"
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "eco_clock: new flop $name already has a clock"
  }
  if {![dict exists $domain_flops $domain]} {
    error "eco_clock: new flop $name names clock $domain, not clk or hclk"
  }
  lassign [$inst getLocation] new_x new_y
  set nearest [dict create]
  foreach flop [dict get $domain_flops $domain] {
    lassign $flop x y net
    set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    if {![dict exists $nearest $net] || $distance < [dict get $nearest $net]} {
      dict set nearest $net $distance
    }
  }
  set chosen ""
  foreach {net distance} [lsort -stride 2 -index 1 -integer [dict get $nearest]] {
    if {$distance > $new_reach} {
      break
    }
    if {[dict exists $closed $net]} {
      continue
    }
    if {[string match ${eco_prefix}* $net]} {
      if {[dict get $leaf_sinks $net] < $eco_clock_new_leaf_fanout} {
        $clock_pin connect [$block findNet $net]
        set chosen $net
        break
      }
      continue
    }
    if {$distance > $reach || [dict get $leaf_sinks $net] >= $eco_clock_leaf_fanout} {
      continue
    }
    $clock_pin connect [$block findNet $net]
    estimate_parasitics -placement
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $slew_bound - $eco_clock_slew_guard} {
      set chosen $net
      break
    }
    $clock_pin disconnect
    dict set closed $net 1
    puts [format "eco_clock: %s closed at %d sinks, %.1f ps with one more" $net [dict get $leaf_sinks $net] $slew]
  }

  # Add a leaf beside the nearest full one where none in reach has room: a
  # buffer of the same master on the same parent net, so that the new flops
  # sit at the depth of their neighbours
  if {$chosen eq ""} {
    set sibling_net [lindex [lsort -stride 2 -index 1 -integer [dict get $nearest]] 0]
    set sibling [[lindex [net_driver [$block findNet $sibling_net]] 1] getInst]
    set parent [[pass_input $sibling] getNet]
    set buffer_name ${eco_prefix}clkbuf_[llength $new_buffers]
    set buffer [add_leaf_buffer [$sibling getMaster] $parent $buffer_name $new_x $new_y CLOCK]
    set chosen ${buffer_name}_net
    lappend new_buffers $buffer
    dict set leaf_sinks $chosen 0
    if {[$parent getName] ni $changed_nets} {
      lappend changed_nets [$parent getName]
    }
    puts "eco_clock: added $buffer_name ([[$sibling getMaster] getName]) on [$parent getName] beside [$sibling getName]"
    set distance 0
  }
  if {[$clock_pin getNet] eq "NULL"} {
    $clock_pin connect [$block findNet $chosen]
  }
  dict incr leaf_sinks $chosen
  if {$chosen ni $changed_nets} {
    lappend changed_nets $chosen
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list $x $y $chosen]
  set farthest [expr {max($farthest, $distance)}]
  incr connected
}

# Move each added buffer to the middle of its flops, and legalize it with
# every other cell locked
foreach buffer $new_buffers {
  set sum_x 0
  set sum_y 0
  set sinks [[[$buffer findITerm Y] getNet] getITerms]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}
legalize_among_locked eco_clock $new_buffers
puts [format "eco_clock: connected %d flops, %d nets changed, the farthest flop %.2f um from a sink of its leaf" \
  $connected [llength $changed_nets] [ord::dbu_to_microns $farthest]]

# Hold the changed nets to the tree's slew bound, or to the slowest start
# leaf where the estimate reads that one higher
estimate_parasitics -placement
set slew_worst 0.0
foreach name $changed_nets {
  set net_worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set net_worst [expr {max($net_worst, [get_property $pin slew_max])}]
  }
  puts [format "  %-40s %3d pins, slew %.1f ps" $name [llength [[$block findNet $name] getITerms]] $net_worst]
  set slew_worst [expr {max($slew_worst, $net_worst)}]
}
if {$slew_worst > $slew_bound} {
  error [format "eco_clock: leaf slew %.1f ps over the bound of %.1f ps" $slew_worst $slew_bound]
}

save_stage eco_3_clock
set additions [open $out/eco_changes_clock.tcl w]
puts $additions [list lappend eco_new_insts {*}[lmap buffer $new_buffers {$buffer getName}]]
puts $additions [list lappend eco_changed_nets {*}$changed_nets]
close $additions
puts "eco_clock: connected $connected flops, added [llength $new_buffers] leaf buffers, changed [llength $changed_nets] clock nets, worst leaf slew [format %.1f $slew_worst] ps, [expr {[clock seconds] - $started}] s"
