# Clock tree

source flow/corners.tcl
source flow/scan.tcl
read_corner_libraries
read_db $out/3_4_place_detail.odb
read_constraints
set_clock_wires
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Place a clock buffer at a point, or as near as the rows allow
proc place_clock_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move each SRAM clock gate beside its macro's clock pin and give it the
# strength to drive that pin, then take it off the clock for now. The tree
# builder would otherwise put the gates on a macro tree of their own, ahead of
# the registers, and hold repair would pay for the difference.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach sink [$gated getITerms] {
    set macro [$sink getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    $inst swapMaster [$db findMaster $sram_clock_gate]
    set pin [$sink getBBox]
    set box [$macro getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clear [dbu [expr {$macro_halo + 0.5}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $clear - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $clear}]
    }
    $inst setLocation $x $pin_y
    [$inst findITerm CLK] disconnect
    lappend sram_gates $inst
    break
  }
}
puts "moved [llength $sram_gates] SRAM clock gates beside their macros"

# Split each register clock gate into copies that drive at most a cluster's
# worth of flops each, by location, so that every gate drives its flops
# directly. A gate with a tree of its own below it made the tree builder delay
# every ungated branch to match, and insertion rose by 70 ps.
proc split_flops {points most span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $most && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
            [split_flops [lrange $sorted $half end] $most $span]]
}
set register_gates {}
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0} {
    continue
  }
  $inst swapMaster [$db findMaster $register_clock_gate]
  lappend register_gates $inst
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set groups [lmap group [split_flops $points $register_gate_loads [dbu $register_gate_span]] {
    lmap point $group {lindex $point 2}
  }]
  if {[llength $groups] < 2} {
    continue
  }
  for {set part 1} {$part < [llength $groups]} {incr part} {
    set name [$inst getName]_copy_$part
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups $part] {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups $part]]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    lappend register_gates $copy
    incr copies
  }
  set sum_x 0
  set sum_y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [lindex $groups 0]]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "split the register clock gates into [llength $register_gates], $copies of them copies"

# Build the trunk from the root buffer at the clock pin eastward
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
lassign $clock_root root_x root_y
set root [place_clock_buffer clock_root $clock_trunk_buffer $root_x $root_y]
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk

# Put a riser at each channel from the trunk up to its tap. Nets take a
# _net suffix, since a netlist reader refuses a cell and a net of one name.
set tap_nets {}
set strip_edges {}
set hand_built [list $root]
foreach riser $clock_risers {
  lassign $riser name x west
  set foot [place_clock_buffer clock_riser_$name $clock_trunk_buffer $x $clock_trunk_y]
  set tap [place_clock_buffer clock_tap_$name $clock_tap_buffer $x $clock_tap_y]
  set riser_net [odb::dbNet_create $block clock_riser_${name}_net]
  set tap_net [odb::dbNet_create $block clock_tap_${name}_net]
  [$foot findITerm A] connect $trunk
  [$foot findITerm Y] connect $riser_net
  [$tap findITerm A] connect $riser_net
  [$tap findITerm Y] connect $tap_net
  lappend tap_nets $tap_net
  lappend strip_edges [dbu $west]
  lappend hand_built $foot $tap
}

# Hang every sink on the tap of the riser whose strip holds it
set counts [lrepeat [llength $tap_nets] 0]
foreach sink $sinks {
  lassign [[$sink getInst] getLocation] x y
  set best 0
  for {set i 1} {$i < [llength $strip_edges]} {incr i} {
    if {$x >= [lindex $strip_edges $i]} {
      set best $i
    }
  }
  $sink disconnect
  $sink connect [lindex $tap_nets $best]
  lset counts $best [expr {[lindex $counts $best] + 1}]
}
foreach riser $clock_risers count $counts {
  puts "tap [lindex $riser 0]: $count sinks"
}

# Legalize the hand-placed buffers before the builder reads their places
detailed_placement

# Route the trunk on M6 and M7 and the risers on M7 at double spacing, and
# keep the steps after this one off them. The kit's width tables for M6 and
# M7 go from 32 nm straight to 160 nm, and the router writes a double-width
# rule as a taper at the least width without its spacing, so the rule keeps
# the width and doubles the spacing alone.
create_ndr -name clock_trunk -width *1 -spacing *2
set trunk_nets [list clock_trunk]
foreach riser $clock_risers {
  lappend trunk_nets clock_riser_[lindex $riser 0]_net
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
keep_routing_layers [get_nets clock_trunk] $clock_trunk_layers
keep_routing_layers [get_nets clock_riser_*_net] $clock_riser_layers
foreach inst $hand_built {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets $trunk_nets]

# Build the trees below the taps, and the fabric clock's from its port. The
# builder balances the register gates' branches against the rest.
set tap_names {}
foreach net $tap_nets {
  lappend tap_names [$net getName]
}
build_clock_trees [concat $tap_names hclk] $clock_buffers $clock_tap_buffer $clock_max_skew $clock_max_slew

# Find the output pins of the leaf buffers and gates below a tap
proc tap_leaves {tap} {
  set leaves {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pass_input $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set driver [lindex [net_driver $net] 1]
      set pin [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
      if {[lsearch -exact $leaves $pin] < 0} {
        lappend leaves $pin
      }
    }
  }
  return $leaves
}

# Pad the taps near the root to the latest one, a buffer at a time, by the
# mean arrival at their leaf buffers
estimate_parasitics -placement
set leaves [dict create]
foreach riser $clock_risers {
  set name [lindex $riser 0]
  dict set leaves $name [tap_leaves [$block findInst clock_tap_$name]]
}
set pads 0
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set arrivals [dict create]
  dict for {name insts} $leaves {
    set total 0.0
    foreach pin $insts {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    dict set arrivals $name [expr {$total / [llength $insts]}]
    puts [format "tap %s: %d leaves, mean arrival %.1f ps" $name [llength $insts] [dict get $arrivals $name]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set padded 0
  dict for {name arrival} $arrivals {
    if {$latest - $arrival < $clock_pad_least} {
      continue
    }
    set tap [$block findInst clock_tap_$name]
    lassign [$tap getLocation] x y
    set pad [place_clock_buffer clock_pad_${name}_$pads $clock_pad_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pad_net [odb::dbNet_create $block clock_pad_${name}_${pads}_net]
    set riser_net [[$tap findITerm A] getNet]
    unset_dont_touch [get_cells [$tap getName]]
    unset_dont_touch [get_nets [$riser_net getName]]
    [$tap findITerm A] disconnect
    [$pad findITerm A] connect $riser_net
    [$pad findITerm Y] connect $pad_net
    [$tap findITerm A] connect $pad_net
    set_dont_touch [get_cells [list [$tap getName] [$pad getName]]]
    set_dont_touch [get_nets [list [$riser_net getName] [$pad_net getName]]]
    puts [format "tap %s: padded, %.1f ps early" $name [expr {$latest - $arrival}]]
    incr pads
    incr padded
  }
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}
puts "padded the taps with $pads buffers"

# Tell whether a clock net lies below a register clock gate
proc behind_gate {net} {
  while {$net ne "NULL" && $net ne ""} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "iterm"} {
      return 0
    }
    set inst [[lindex $driver 1] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [pass_input $inst]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each SRAM clock gate one level above the nearest leaf of the core
# clock's tree, so that the gate's own delay takes the place of the leaf
# buffer's and the macro is clocked with the registers around it
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [flop_domain $inst] ne "clk"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[behind_gate $net]} {
    continue
  }
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [lindex [net_driver $net] 1]
  }
}
foreach gate $sram_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  dict for {name driver} $leaves {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[pass_input [$best getInst]] getNet]
}
puts "hung [llength $sram_gates] SRAM clock gates on the core clock's tree"

# Move a gate a level further up while a clock pin behind it is still
# clocked after the latest register that no gate drives, because a gate and
# its tree can be slower than the leaf buffer that they stand in for
proc latest_behind {gate} {
  set latest 0.0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[pass_input $inst] ne ""} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$sink getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
set ungated [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![behind_gate [[$inst findITerm CLK] getNet]]} {
    dict set ungated [string map {\\ ""} [$inst getName]] 1
  }
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $::macro_masters && [dict exists $ungated [get_property $cell full_name]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set moved 0
  foreach gate $sram_gates {
    set arrival [latest_behind $gate]
    set driver [[lindex [net_driver [[$gate findITerm CLK] getNet]] 1] getInst]
    if {$arrival <= $latest || [pass_input $driver] eq "" || [string match clock_tap_* [$driver getName]]} {
      continue
    }
    set parent [[pass_input $driver] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
    puts [format "moved %s up a level, %.1f ps after the latest register" [$gate getName] [expr {$arrival - $latest}]]
    incr moved
  }
  if {!$moved} {
    break
  }
}

# Time from the tree, with the port budgets taken from the mean arrival on
# estimated wires
set ::clock_tree_built 1
set_clock_wires
estimate_parasitics -placement
read_constraints
set_clock_wires
estimate_parasitics -placement
report_corners 4_1_tree

# Mend slew and load, then setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin $timing_repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_1_cts

estimate_parasitics -placement
report_corners 4_1_cts
report_size 4_1_cts
report_clock_latency -clock clk
report_clock_skew -clock clk
