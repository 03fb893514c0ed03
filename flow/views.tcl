# Hand-off views

source flow/corners.tcl
set views $::env(VIEWS_OUT)
file mkdir $views
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? [string tolower $::env(VIEWS_CORNER)] : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]

if {$corner ne ""} {
  # Load one corner alone. With both loaded, the fast model takes the slow
  # corner's clock-to-output delays and hides hold misses at the top.
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_db $out/6_final.odb
  set ::clock_tree_built 1
  puts "views: $corner corner"

  # Extract and read back the parasitics. The kit has one set of extraction
  # rules, so both corners get the same wires.
  set spef $views/${design}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "views: wrote $spef"

  # Write the timing model from the functional constraints without port
  # drivers, which the model would count into every arc of the clock port
  set model $views/${design}_$corner.lib
  read_sdc $views/${design}_func_model.sdc
  write_timing_model -library_name ${design}_$corner $model
  puts "views: wrote $model"

  # Read the model back
  read_liberty $model
  puts "views: $model parsed"

} elseif {$mode ne ""} {
  # Load both corners and the wires ahead of the constraints, as sign-off
  # does, because each port budget takes its reference register from the
  # clock arrivals at the time the file is read
  read_corner_libraries
  read_db $out/6_final.odb
  set ::clock_tree_built 1
  extract_routed $platform/rcx_patterns.rules
  read_sdc constraints/$mode.sdc

  # Write the constraints as read. The project's files source the sign-off
  # command's helpers and resolve the budgets on this layout, so the written
  # file is the one that stands alone.
  set constraints $views/${design}_$mode.sdc
  write_sdc $constraints
  puts "views: wrote $constraints"

  # Copy the functional constraints without port drivers for the models
  if {$mode eq "func"} {
    set model_constraints $views/${design}_func_model.sdc
    set source [open $constraints]
    set target [open $model_constraints w]
    set dropped 0
    set skip 0
    while {[gets $source line] >= 0} {
      if {[string match "set_driving_cell *" $line]} {
        set skip 1
        incr dropped
      }
      if {!$skip} {
        puts $target $line
      }
      set skip [expr {$skip && [string match {*\\} $line]}]
    }
    close $source
    close $target
    puts "views: wrote $model_constraints without $dropped set_driving_cell lines"
  }

} else {
  read_db $out/6_final.odb

  # Close every layer in use over the whole block. The merged shapes of the
  # default abstract reach into the pins' end-of-line keep-out, which a router
  # reports as violations at the block's pins. The M9 straps are the supply pins.
  set abstract $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: wrote $abstract"

  # Write the netlist without fillers and taps, which have no Liberty view,
  # and the whole netlist with supplies
  set netlist $views/$design.v
  write_verilog -remove_cells [concat $filler_masters $tap_master] $netlist
  puts "views: wrote $netlist"
  set supply_netlist $views/${design}_pg.v
  write_verilog -include_pwr_gnd $supply_netlist
  puts "views: wrote $supply_netlist"
}
