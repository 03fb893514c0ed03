# ECO placement

source flow/load.tcl
source flow/eco_settings.tcl
source flow/eco_procs.tcl
read_stage eco_1_netlist
source $out/eco_changes.tcl

set block [ord::get_db_block]
set started [clock seconds]

# Find the new cells
set new_cells {}
foreach name $eco_new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_place: new instance $name is not in the database"
  }
  lappend new_cells $inst
  set is_new($name) 1
}
puts "eco_place: [llength $new_cells] new cells"

# Link each new cell to the cells it shares a net with, leaving out nets
# as wide as clocks, resets and enables
set placed_points [dict create]
set new_neighbours [dict create]
set wide_points [dict create]
set wide_neighbours [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  dict set placed_points $name {}
  dict set new_neighbours $name {}
  dict set wide_points $name {}
  dict set wide_neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $eco_place_fanout} {
      foreach pin $pins {
        set other [$pin getInst]
        if {[info exists is_new([$other getName])]} {
          if {$other ne $inst} {
            dict lappend wide_neighbours $name [$other getName]
          }
        } else {
          set box [$other getBBox]
          dict lappend wide_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      continue
    }
    foreach pin $pins {
      set other [$pin getInst]
      if {$other eq $inst} {
        continue
      }
      if {[info exists is_new([$other getName])]} {
        dict lappend new_neighbours $name [$other getName]
      } else {
        set box [$other getBBox]
        dict lappend placed_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend placed_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Let a cell that sits on wide nets alone, such as an enable's inverter, be
# pulled by those nets' placed cells, or by their new cells where the nets
# hold no placed one, as a new decoder's select lines do
dict for {name points} $placed_points {
  if {![llength $points] && ![llength [dict get $new_neighbours $name]]} {
    dict set placed_points $name [dict get $wide_points $name]
    if {![llength [dict get $wide_points $name]]} {
      dict set new_neighbours $name [dict get $wide_neighbours $name]
    }
  }
}

# Move each new cell to the mean of its neighbours, round by round, so that
# cells that see only new cells follow those that see placed ones. Rounds go
# on until every cell has a point, since a seed travels one cell a round.
set point [dict create]
set round 0
while {$round < $eco_place_rounds || [dict size $point] < [llength $new_cells]} {
  if {$round >= [llength $new_cells]} {
    break
  }
  incr round
  set next [dict create]
  dict for {name points} $placed_points {
    foreach other [dict get $new_neighbours $name] {
      if {[dict exists $point $other]} {
        lappend points [dict get $point $other]
      }
    }
    if {![llength $points]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach xy $points {
      incr sum_x [lindex $xy 0]
      incr sum_y [lindex $xy 1]
    }
    dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set point $next
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $point $name]} {
    error "eco_place: $name reaches no placed cell"
  }
  lassign [dict get $point $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "eco_place: seeded [llength $new_cells] cells in $round rounds"

# Take each far read of a start net from the nearest copy of it. Synthesis
# of the patched copy reads a signal at its source, such as the reset
# synchronizer, where the start layout has since buffered the net across
# the block, so a new load there would add a long wire to the source's
# whole tree. Copies are the nets behind buffers and inverter pairs.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set retapped_nets {}
set retapped 0
foreach inst $new_cells {
  lassign [dict get $point [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [string match ${eco_prefix}* [$net getName]]} {
      continue
    }

    # Find the copies of the net, the same polarity only
    set copies [list $net]
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
      set next {}
      foreach item $frontier {
        lassign $item from inverted
        foreach pin [$from getITerms] {
          set master [[[$pin getInst] getMaster] getName]
          if {![$pin isInputSignal] || [info exists is_new([[$pin getInst] getName])] || ![regexp {^(BUF|INV)x} $master -> kind]} {
            continue
          }
          foreach output [[$pin getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
              set flipped [expr {$kind eq "INV" ? !$inverted : $inverted}]
              if {!$flipped} {
                lappend copies [$output getNet]
              }
              lappend next [list [$output getNet] $flipped]
            }
          }
        }
      }
      set frontier $next
    }

    # Measure each copy by its pin nearest to the new cell's seed
    set best $net
    set best_distance -1
    foreach copy $copies {
      foreach pin [$copy getITerms] {
        if {[info exists is_new([[$pin getInst] getName])]} {
          continue
        }
        lassign [pin_point $pin] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend retapped_nets [$net getName] [$best getName]
      incr retapped
      puts [format "eco_place: %s/%s reads %s in place of %s, %.1f um from its seed" [$inst getName] \
        [[$iterm getMTerm] getName] [$best getName] [$net getName] [ord::dbu_to_microns $best_distance]]
    }
  }
}
puts "eco_place: [llength [lsort -unique $retapped_nets]] start nets changed by $retapped reads from nearer copies"

# Legalize the new cells with every start cell locked
legalize_among_locked eco_place $new_cells

# Measure how far legalization took the new cells from their seeds
set displacement_max 0
set displacement_sum 0
foreach inst $new_cells {
  lassign [dict get $point [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set displacement_max [expr {max($displacement_max, $distance)}]
  incr displacement_sum $distance
}
puts [format "eco_place: legalization moved new cells %.2f um on average, %.2f um at most" \
  [ord::dbu_to_microns [expr {$displacement_sum / [llength $new_cells]}]] [ord::dbu_to_microns $displacement_max]]

# Compare every start cell with the start layout's DEF, which is written
# beside its database. Fill was removed with the netlist edit.
set start_def [file rootname $::env(ECO_START)].def
if {![file exists $start_def]} {
  error "eco_place: no start DEF $start_def beside the start database"
}
foreach name $eco_removed_insts {
  set is_removed($name) 1
}
set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}
set stream [open $start_def]
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    break
  }
}
set checked 0
set moved {}
while {[gets $stream line] >= 0} {
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {![regexp {^\s*- (\S+) (\S+) .*\+ [A-Z]+ \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]} {
    continue
  }
  if {[string match FILLER* $master] || [info exists is_removed($name)]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_place: start cell $name is missing and not listed as removed"
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne [dict get $def_orient $orient]} {
    lappend moved $name
  }
  incr checked
}
close $stream
if {![string match "END COMPONENTS*" $line]} {
  error "eco_place: $start_def ends inside its components"
}
puts "eco_place: checked $checked start cells against $start_def"
if {[llength $moved]} {
  puts "moved: [lrange $moved 0 19]"
  error "eco_place: [llength $moved] start cells moved"
}

save_stage eco_2_place
set additions [open $out/eco_changes_place.tcl w]
puts $additions [list lappend eco_changed_nets {*}[lsort -unique $retapped_nets]]
close $additions
puts "eco_place: placed [llength $new_cells] cells, 0 start cells moved, [expr {[clock seconds] - $started}] s"
