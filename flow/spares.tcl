# Spare cells

# One set: master and count
set spare_set {
  INVx1_ASAP7_75t_L    40
  AO32x1_ASAP7_75t_L   28
  AND2x2_ASAP7_75t_L   16
  OR2x2_ASAP7_75t_L    10
  OA21x2_ASAP7_75t_L   10
  AO21x1_ASAP7_75t_L    8
  NAND2x1_ASAP7_75t_L   8
  NOR2x1_ASAP7_75t_L    8
  OAI21x1_ASAP7_75t_L   6
  XOR2x1_ASAP7_75t_L    4
  BUFx2_ASAP7_75t_L     8
  BUFx4_ASAP7_75t_L     2
  SDFHx1_ASAP7_75t_L    8
}

# Regions: name, units whose placed cells locate the cluster, sets
set spare_regions {
  {east  {gen_lane gen_bank u_crossbar}                          2}
  {west  {u_bp_store u_ref_counter u_sweeper u_stabilizer}       1}
  {south {u_ahb u_status_counters u_status_cdc u_settings_cdc}   2}
}

set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
# A tie cell serves at most 48 inputs, about a row of sixteen spares, which
# keeps its net short.
set spare_tie_loads 48
# A cluster is spread over a square in which its cells take this share of the
# area, so that the legalizer finds free sites close by in rows that are
# already about 60% full.
set spare_spread 0.3

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Sort the placed cells by unit
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] < 0 || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  regsub {\[.*$} [lindex [split $name .] 0] {} unit
  dict lappend unit_cells $unit $inst
}

set spare_anchors [dict create]
set spare_places [dict create]
foreach region $spare_regions {
  lassign $region region_name units sets

  # Find the region from its units' cells
  set cells {}
  foreach unit $units {
    if {![dict exists $unit_cells $unit]} {
      error "spares: no placed cells of unit $unit in region $region_name"
    }
    lappend cells {*}[dict get $unit_cells $unit]
  }
  set sum_x 0.0
  set sum_y 0.0
  set box_x0 [$core xMax]
  set box_y0 [$core yMax]
  set box_x1 [$core xMin]
  set box_y1 [$core yMin]
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
  }
  set centroid_x [expr {$sum_x / [llength $cells]}]
  set centroid_y [expr {$sum_y / [llength $cells]}]

  # Anchor the cluster on the unit cell nearest the centroid. The centroid
  # itself can fall on a macro or in a channel without rows.
  set best ""
  foreach inst $cells {
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $centroid_x) + abs([$box yCenter] - $centroid_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set anchor_x [[$best getBBox] xCenter]
  set anchor_y [[$best getBBox] yCenter]
  dict set spare_anchors $region_name [list $anchor_x $anchor_y]
  set microns {}
  foreach value [list $box_x0 $box_y0 $box_x1 $box_y1 $centroid_x $centroid_y $anchor_x $anchor_y] {
    lappend microns [expr {double($value) / $dbu}]
  }
  puts [format "spares: %s from %d cells of %s, box (%.1f %.1f) (%.1f %.1f), centroid (%.1f %.1f), anchor (%.1f %.1f) at %s" \
    $region_name [llength $cells] $units {*}$microns [string map {\\ {}} [$best getName]]]

  # Interleave the masters, so that every part of the cluster has each kind
  set left [dict create]
  foreach {master_name count} $spare_set {
    dict set left $master_name [expr {$count * $sets}]
  }
  set order {}
  while {[dict size $left]} {
    dict for {master_name count} $left {
      lappend order $master_name
      if {$count > 1} {
        dict set left $master_name [expr {$count - 1}]
      } else {
        dict unset left $master_name
      }
    }
  }

  # Lay the cells on a grid over a square around the anchor
  set area 0.0
  foreach master_name $order {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set side [expr {sqrt($area / $spare_spread)}]
  set columns [expr {int(ceil(sqrt([llength $order])))}]
  set rows [expr {int(ceil(double([llength $order]) / $columns))}]
  set step_x [expr {$side / $columns}]
  set step_y [expr {$side / $rows}]
  set origin_x [expr {min(max($anchor_x - $side / 2, [$core xMin]), [$core xMax] - $side)}]
  set origin_y [expr {min(max($anchor_y - $side / 2, [$core yMin]), [$core yMax] - $side)}]

  # Place the spares, and tie their inputs low a group at a time
  set index 0
  set ties 0
  set tie_net NULL
  set tie_loads $spare_tie_loads
  foreach master_name $order {
    set master [$db findMaster $master_name]
    set inputs [spare_inputs $master]
    set x [expr {int($origin_x + ($index % $columns) * $step_x)}]
    set y [expr {int($origin_y + ($index / $columns) * $step_y)}]
    if {$tie_loads + [llength $inputs] > $spare_tie_loads} {
      set tie_net [odb::dbNet_create $block ${spare_prefix}${region_name}_tie_$ties]
      regsub {_ASAP7.*$} $spare_tie {} kind
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}${region_name}_${kind}_$ties]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm $spare_tie_pin] connect $tie_net
      dict set spare_places [$tie getName] [list $region_name $x $y]
      incr ties
      set tie_loads 0
    }
    regsub {_ASAP7.*$} $master_name {} kind
    set inst [odb::dbInst_create $block $master ${spare_prefix}${region_name}_${kind}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    incr tie_loads [llength $inputs]
    dict set spare_places [$inst getName] [list $region_name $x $y]
    incr index
  }
  puts [format "spares: %s holds %d cells and %d tie cells, %.2f um2, spread over %.1f um square" \
    $region_name $index $ties [expr {$area / $dbu / $dbu}] [expr {$side / $dbu}]]
}

# Keep repair from sizing or removing the spares and their tie nets
foreach name [dict keys $spare_places] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
global_connect

# Report how far legalization moved each cluster. Call after
# detailed_placement.
proc report_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves [dict create]
  dict for {name place} $::spare_places {
    lassign $place region_name x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] placed_x placed_y
    lassign [dict get $::spare_anchors $region_name] anchor_x anchor_y
    set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
    set reach [expr {(abs($placed_x - $anchor_x) + abs($placed_y - $anchor_y)) / double($dbu)}]
    dict lappend moves $region_name [list $moved $reach]
  }
  dict for {region_name pairs} $moves {
    set total 0.0
    set most 0.0
    set farthest 0.0
    foreach pair $pairs {
      lassign $pair moved reach
      set total [expr {$total + $moved}]
      set most [expr {max($most, $moved)}]
      set farthest [expr {max($farthest, $reach)}]
    }
    puts [format "spares: %s legalized %d cells, moved %.2f um on average and %.2f um at most, all within %.1f um of the anchor" \
      $region_name [llength $pairs] [expr {$total / [llength $pairs]}] $most $farthest]
  }
}
