# Slow and fast corners

source flow/load.tcl
source tools/pnr.tcl

# Find a corner's library files. The fast files carry the slow ones' dates,
# because the kit ships two fast SIMPLE_RVT releases. The macro views are
# typical only and serve every corner.
proc corner_libraries {process} {
  set files {}
  foreach vt $::flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set slow [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
      lappend files [string map [list _SS_ _${process}_] $slow]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# Read both corners
proc read_corner_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [corner_libraries [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Estimate clock wires on their own layer, not on the platform's clock value
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Read a stage behind the clock tree, timed from the tree's own latencies
proc read_clocked_stage {name} {
  read_corner_libraries
  read_db $::out/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_clock_wires
}

# Print setup and hold at both corners, and keep the worst paths
proc report_corners {stage} {
  set reports $::out/reports
  file mkdir $reports
  foreach corner {ss ff} {
    set scene [sta::find_corner $corner]
    foreach {check path} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $path] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $path] * 1e12}]
      puts [format "%s %s %s: worst slack %.1f ps, tns %.1f ps" $stage $corner $check $worst $tns]
      report_checks -corner $corner -path_delay $path -group_path_count 5 -format full_clock_expanded \
        > $reports/${stage}_${corner}_$path.txt
    }
  }
}

# Print the cell count and utilization
proc report_size {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s size: %d cells, %.1f%% utilization, %.1f%% SLVT" $stage $cells \
    [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
}
