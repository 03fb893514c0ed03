# ECO scan swap and stitch

source flow/load.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
source flow/scan.tcl
read_stage eco_3_clock
foreach part {eco_changes eco_changes_place eco_changes_clock} {
  source $out/$part.tcl
}

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
foreach name $eco_new_insts {
  set is_new($name) 1
}
set changed_nets {}
proc note_net {net} {
  if {$net ne "NULL" && [$net getName] ni $::changed_nets} {
    lappend ::changed_nets [$net getName]
  }
}

# Read the start layout's chains, which lie beside its database
set chain_file [file dirname $::env(ECO_START)]/scan_chains.txt
if {![file exists $chain_file]} {
  error "eco_scan: no chain list $chain_file beside the start database"
}
set chains [dict create]
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] == 2} {
    dict lappend chains [lindex $line 0] [lindex $line 1]
  }
}
close $stream
set chain_domain [dict create]
dict for {index names} $chains {
  set first [$block findInst [lindex $names 0]]
  if {$first eq "NULL"} {
    error "eco_scan: chain $index starts at [lindex $names 0], which is not in the database"
  }
  dict set chain_domain $index [flop_domain $first]
}
set lengths_before [lmap index [dict keys $chains] {llength [dict get $chains $index]}]
puts "eco_scan: chain lengths before: $lengths_before"

# Leave the synchronizer flops off the chains, as the swap of the start did
lassign [synchronizer_flops $block $scan_async_inputs] first second domain
set to_swap {}
foreach entry $eco_new_flops {
  set name [lindex $entry 0]
  if {$name in $first || $name in $second} {
    puts "  not scanned: $name ([dict get $domain $name])"
  } else {
    lappend to_swap $name
  }
}

# Find the scan-enable nets of the start flops, with their places
set enable_pins {}
set enable_loads [dict create]
set enable_drivers [dict create]
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  lassign [$inst getLocation] x y
  lappend enable_pins [list $x $y [$net getName]]
  if {![dict exists $enable_loads [$net getName]]} {
    dict set enable_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    dict set enable_drivers [$net getName] $buffered
  }
}

# Replace each new plain flop with its scan twin under the same name and in
# the same place, and take scan enable from the nearest enable net with room
set swapped 0
set busiest_enable 0
set new_buffers {}
foreach name $to_swap {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    error "eco_scan: new flop $name is a $master_name, which has no scan twin here"
  }
  set scan_master [$db findMaster SDFH$size$flavor]
  if {$scan_master eq "NULL"} {
    error "eco_scan: no scan twin for $master_name"
  }
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
      note_net $net
    }
  }
  set best ""
  set nearest ""
  foreach pin $enable_pins {
    lassign $pin pin_x pin_y net
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {[dict get $enable_drivers $net] && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[dict get $enable_loads $net] < $scan_enable_fanout && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco_scan: no scan-enable leaf behind a buffer to take $name"
  }

  # Where no enable leaf within reach has room, add a leaf buffer on the
  # parent net of the nearest leaf that a buffer drives. Repair left
  # inverter pairs in the enable tree, and the input of an inverter has the
  # wrong polarity.
  if {$best eq "" || $best_distance > [ord::microns_to_dbu $eco_scan_enable_reach]} {
    set leaf_driver ""
    foreach iterm [[$block findNet $nearest] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    if {$leaf_driver eq ""} {
      error "eco_scan: the scan-enable net $nearest has no driving cell"
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [add_leaf_buffer [$db findMaster $scan_enable_buffer] $parent "${eco_prefix}scan_enable_buf_[llength $new_buffers]" $x $y SIGNAL]
    set leaf [[$buffer findITerm Y] getNet]
    lappend new_buffers $buffer
    set is_new([$buffer getName]) 1
    note_net $parent
    note_net $leaf
    set best [$leaf getName]
    dict set enable_loads $best 0
    dict set enable_drivers $best 1
    lappend enable_pins [list $x $y $best]
    puts "eco_scan: added [$buffer getName] on [$parent getName] beside [$leaf_driver getName] for $name"
  }
  [$scan_inst findITerm SE] connect [$block findNet $best]
  dict incr enable_loads $best
  set busiest_enable [expr {max($busiest_enable, [dict get $enable_loads $best])}]
  note_net [$block findNet $best]
  incr swapped
}
puts "eco_scan: swapped $swapped flops to scan flops"

# Legalize the wider scan flops with every start cell locked
set movable {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} {
    lappend movable $inst
  }
}
legalize_among_locked eco_scan $movable

# Cap each chain of a domain at the longest share once the new flops of
# that domain are spread evenly over its chains, plus a small share of the
# chain, so that a new flop joins a chain near it rather than a far one
set caps [dict create]
foreach clock {clk hclk} {
  set total 0
  set count 0
  dict for {index names} $chains {
    if {[dict get $chain_domain $index] eq $clock} {
      incr total [llength $names]
      incr count
    }
  }
  foreach name $to_swap {
    if {[flop_domain [$block findInst $name]] eq $clock} {
      incr total
    }
  }
  if {$count} {
    set even [expr {($total + $count - 1) / $count}]
    dict set caps $clock [expr {$even + int(ceil($even * $eco_scan_balance))}]
    puts "eco_scan: $clock: $count chains, cap [dict get $caps $clock] flops"
  }
}

# Put each new scan flop into the chain ahead of the nearest chain flop of its
# own clock whose chain is under the cap: it takes that flop's scan input,
# and its own output becomes that flop's scan input
set positions [dict create]
dict for {index names} $chains {
  foreach member $names {
    lassign [[$block findInst $member] getLocation] x y
    dict set positions $member [list $index $x $y]
  }
}
set longest_hop 0
foreach name $to_swap {
  set inst [$block findInst $name]
  set clock [flop_domain $inst]
  lassign [$inst getLocation] x y
  set best ""
  dict for {member place} $positions {
    lassign $place index member_x member_y
    if {[dict get $chain_domain $index] ne $clock || [llength [dict get $chains $index]] >= [dict get $caps $clock]} {
      continue
    }
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_scan: no $clock chain has room for $name"
  }
  set longest_hop [expr {max($longest_hop, $best_distance)}]
  set index [lindex [dict get $positions $best] 0]
  set next_si [[$block findInst $best] findITerm SI]
  set scan_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$inst findITerm QN] connect $output
  }
  $next_si connect $output
  note_net $scan_net
  note_net $output
  set names [dict get $chains $index]
  dict set chains $index [linsert $names [lsearch -exact $names $best] $name]
  dict set positions $name [list $index $x $y]
}

# Write the chain list as the flow does
set report [open $out/scan_chains.txt w]
dict for {index names} $chains {
  foreach member $names {
    puts $report "$index $member"
  }
}
close $report
set lengths_after [lmap index [dict keys $chains] {llength [dict get $chains $index]}]
puts "eco_scan: chain lengths after: $lengths_after"
puts [format "eco_scan: longest hop from a new flop to the flop after it %.2f um, busiest scan-enable net it loaded %d loads" \
  [ord::dbu_to_microns $longest_hop] $busiest_enable]

save_stage eco_4_scan
set additions [open $out/eco_changes_scan.tcl w]
puts $additions [list lappend eco_new_insts {*}[lmap buffer $new_buffers {$buffer getName}]]
puts $additions [list lappend eco_changed_nets {*}$changed_nets]
close $additions
puts "eco_scan: stitched $swapped flops into [llength [dict keys $chains]] chains, lengths $lengths_before -> $lengths_after, [expr {[clock seconds] - $started}] s"
