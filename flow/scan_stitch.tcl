# Scan chain stitching

source flow/load.tcl
source flow/scan.tcl
read_stage 3_1_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set strip [ord::microns_to_dbu $scan_strip]

# Group the scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [flop_domain $inst] {
    clk { lappend core_flops $inst }
    hclk { lappend fabric_flops $inst }
    default { error "scan flop [$inst getName] has no known clock" }
  }
}
puts "scan flops: [llength $core_flops] in clk, [llength $fabric_flops] in hclk"

# Cut flops into chains of equal length along the serpentine
proc split_chains {insts count} {
  set chains {}
  set total [llength $insts]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

# Return the middle of a port's pin
proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each scan input in turn the nearest flop among the candidates
proc take_heads {candidates first count} {
  set heads {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lassign [pin_center "scan_in\[$index\]"] pin_x pin_y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      lassign [[lindex $candidates $i] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "no flop left to head the chain of scan_in\[$index\]"
    }
    lappend heads [lindex $candidates $best]
    set candidates [lreplace $candidates $best $best]
  }
  return $heads
}

# Head the core chains from the south band of the strip whose riser stands
# nearest the clock root. The path from a scan input is timed against a
# register at the mean clock arrival, so a head under a late tap needs hold
# buffers for its skew. In release 1.3 the head of chain 5 sat in the bank
# channel, clocked 42 ps after that register at ff, while the flops under the
# first riser's tap were clocked 6 to 10 ps before it.
set core_y [[$block getCoreArea] yMin]
set band_top [expr {$core_y + [ord::microns_to_dbu 20.0]}]
lassign $clock_root root_x
set edges [lsort -real [lmap riser $clock_risers {lindex $riser 2}]]
set root_riser [lindex [lsort -real -index 0 [lmap riser $clock_risers {
  list [expr {abs([lindex $riser 1] - $root_x)}] [lindex $riser 2]
}]] 0 1]
set strip_west [ord::microns_to_dbu $root_riser]
set strip_east [ord::microns_to_dbu 1e6]
foreach edge $edges {
  if {$edge > $root_riser} {
    set strip_east [ord::microns_to_dbu $edge]
    break
  }
}
set candidates {}
foreach inst $core_flops {
  lassign [$inst getLocation] x y
  if {$y < $band_top && $x >= $strip_west && $x < $strip_east} {
    lappend candidates $inst
  }
}
set core_heads [take_heads $candidates 0 $scan_chains_core]
puts "core chain heads from [llength $candidates] flops in the south band of the strip from $root_riser um"

# Head the fabric chain from the hclk flop nearest its input, since hclk has
# a tree of its own from its port
set fabric_heads [take_heads $fabric_flops $scan_chains_core $scan_chains_fabric]

# Cut the rest of each domain along the serpentine and put the heads in front
proc headed_chains {flops heads strip} {
  set rest [lmap inst $flops {if {$inst in $heads} continue; set inst}]
  set chains {}
  foreach head $heads segment [split_chains [serpentine $rest $strip] [llength $heads]] {
    lappend chains [concat [list $head] $segment]
  }
  return $chains
}
set chains [headed_chains $core_flops $core_heads $strip]
lappend chains {*}[headed_chains $fabric_flops $fabric_heads $strip]

# Remove a net that now drives nothing, with the buffers and ties behind it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Free an output port of the constant that the RTL ties it to
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dangling $net
  }
  return $bterm
}

# Return the net of a flop's output, making one if it has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
set index 0
set report [open $out/scan_chains.txt w]
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
    puts $report "$index [$inst getName]"
  }
  set out_term [free_output "scan_out\[$index\]"]
  $out_term connect $net
  puts "chain $index: [llength $chain] flops, [flop_domain [lindex $chain 0]]"
  incr index
}
close $report

# Take off the buffers that placement put on a net, and return its sinks
proc unbuffer {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out_net ne "NULL"} {
        lappend sinks {*}[unbuffer $out_net]
        odb::dbNet_destroy $out_net
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffer scan_en as a tree, level by level, from clusters of nearby pins
set enable_net [[$block findBTerm scan_en] getNet]
foreach sink [unbuffer $enable_net] {
  if {[$sink getNet] ne $enable_net} {
    $sink disconnect
    $sink connect $enable_net
  }
}
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_buffer : $scan_enable_root}]]
  set keyed {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set column [expr {int($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $load]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set next {}
  set group 0
  for {set first 0} {$first < [llength $keyed]} {incr first $scan_enable_fanout} {
    set members [lrange $keyed $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach item $members {
      set load [lindex $item 2]
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend next $input
    incr group
  }
  puts "scan_en level $level: $group buffers"
  set loads $next
  incr level
}
global_connect

save_stage 3_2_scan_stitch
write_verilog $out/3_2_scan_stitch.v
