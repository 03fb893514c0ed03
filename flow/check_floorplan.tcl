# Floorplan and scan check

source flow/settings.tcl
source flow/scan.tcl
set def $::env(CHECK_DEF)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "pass $text"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def
puts "checking $def"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Routing layers
if {$max_routing_layer ne "M7" || [lindex [split $signal_layers -] 1] ne "M7"} {
  fail "signal layers $signal_layers, $min_routing_layer to $max_routing_layer do not end on M7"
} else {
  pass "signals route up to M7"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $utilization_max} {
  fail [format "utilization %.1f%% over %.1f%%" $utilization $utilization_max]
} else {
  pass [format "utilization %.1f%% of the core, %d instances" $utilization $cells]
}

# Macros by region, orientation and halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $macro_places]} {
  fail "[llength $macros] macros against [llength $macro_places] places"
}
set claimed {}
foreach place $macro_places {
  lassign $place master pattern x y orientation
  set found ""
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] && $name ni $claimed
        && abs([um $inst_x] - $x) < 0.1 && abs([um $inst_y] - $y) < 0.1} {
      set found $inst
      lappend claimed $name
      break
    }
  }
  if {$found eq ""} {
    fail "no $master of $pattern at $x $y"
    continue
  }
  if {[$found getOrient] ne $orientation} {
    fail "[$found getName] is [$found getOrient], not $orientation"
  } else {
    pass "[$found getName] at $x $y $orientation"
  }
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first ax0 ay0 ax1 ay1 a
    lassign $second bx0 by0 bx1 by1 b
    if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "$a overlaps $b"
    }
  }
}

# No standard cell inside a macro's halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1 name
    if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
}

# Pins by edge
set die [$block getDieArea]
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set misplaced 0
foreach group $pin_places {
  lassign $group patterns edge low high
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set along [expr {$edge in {top bottom} ? [um [$box xCenter]] : [um [$box yCenter]]}]
      if {[pin_edge $bterm] ne $edge || $along < $low || $along > $high} {
        incr misplaced
        fail "pin [$bterm getName] is on [pin_edge $bterm] at $along, not $edge $low to $high"
      }
    }
  }
}
lassign $clock_pin clock_name clock_edge clock_x
set clock_term [$block findBTerm $clock_name]
set clock_box [[lindex [$clock_term getBPins] 0] getBBox]
if {[pin_edge $clock_term] ne $clock_edge || [um [$clock_box xCenter]] > 10.0} {
  fail "clock pin $clock_name is not at the southwest corner"
} elseif {$misplaced == 0} {
  pass "every pin on its edge, $clock_name at the southwest corner"
}

# Find where a chain goes next, through buffers and inverters that repair added
proc chain_next {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [pass_input $inst] ne "" && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Chains: follow each from its scan input to its scan output
set chained {}
set lengths {}
for {set index 0} {$index < $scan_chains_core + $scan_chains_fabric} {incr index} {
  set expected [expr {$index < $scan_chains_core ? "clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set end ""
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      fail "chain $index branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    lappend chained [$target getName]
    dict set domains [flop_domain $target] 1
    incr length
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$end'"
  } elseif {[dict keys $domains] ne [list $expected]} {
    fail "chain $index holds flops of [dict keys $domains], not $expected alone"
  } else {
    pass "chain $index: $length flops in $expected"
  }
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
  fail "core chains differ by $spread flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {[llength $chained] != $scan_flops || [llength [lsort -unique $chained]] != $scan_flops} {
  fail "[llength $chained] chained against $scan_flops scan flops"
} else {
  pass "all $scan_flops scan flops chained once"
}
lassign [synchronizer_flops $block $scan_async_inputs] first second
foreach name [concat $first $second] {
  if {$name in $chained} {
    fail "synchronizer flop $name is scanned"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
