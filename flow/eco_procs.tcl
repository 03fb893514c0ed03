# ECO procedures

# Legalize the movable cells with every other cell locked, give the locked
# cells their own status back, and stop if any of them moved
proc legalize_among_locked {stage movable} {
  set block [ord::get_db_block]
  foreach inst $movable {
    set free([$inst getName]) 1
  }
  set held [dict create]
  foreach inst [$block getInsts] {
    if {![info exists free([$inst getName])]} {
      dict set held [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $movable]} {
    detailed_placement
  }
  set moved 0
  dict for {name place} $held {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $place 0]
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 1 2]} {
      incr moved
    }
  }
  global_connect
  check_placement -verbose
  if {$moved} {
    error "$stage: $moved locked cells moved in legalization"
  }
}

# Add a buffer on the parent net beside a leaf, driving a leaf net of its own
proc add_leaf_buffer {master parent name x y sig_type} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType $sig_type
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Count the violations that a router or congestion report lists. The global
# router writes its congestion report only when it overflows, so that one
# may be missing.
proc count_violations {path {may_be_missing 0}} {
  if {![file exists $path]} {
    if {$may_be_missing} {
      return 0
    }
    error "no report $path"
  }
  set count 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}
