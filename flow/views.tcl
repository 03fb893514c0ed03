# Hand-off views

source flow/corners.tcl
set views $::env(VIEWS_OUT)
file mkdir $views
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? [string tolower $::env(VIEWS_CORNER)] : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]

# Name a mode's timing model. The functional models keep the names that they
# had before the shift models were added.
proc model_name {mode corner} {
  if {$mode eq "func"} {
    return ${::design}_$corner
  }
  return ${::design}_${mode}_$corner
}

# Midway arrival of a clock's rising edge at a pin, or an empty string
proc rise_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Tell whether a clock reaches a pin through anything but buffers and inverters
proc behind_gate {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Pick the clock pin of a plain flop, not behind a clock gate, whose arrival
# lies closest to the clock's mean arrival at every corner
proc reference_flop {clock} {
  set means {}
  foreach scene {ss ff} {
    dict set means $scene [mean_clock_arrival $clock $scene]
  }
  set ranked {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || ![get_property $cell is_sequential]
        || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gap 0.0
    dict for {scene mean} $means {
      set arrival [rise_arrival $clock $pin $scene]
      if {$arrival eq ""} {
        set gap ""
        break
      }
      set gap [expr {max($gap, abs($arrival - $mean))}]
    }
    if {$gap ne ""} {
      lappend ranked [list $gap [get_full_name $pin]]
    }
  }
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lassign $entry gap name
    if {![behind_gate [get_pins $name]]} {
      set arrivals [lmap scene {ss ff} { format %.1f [rise_arrival $clock [get_pins $name] $scene] }]
      puts [format "views: %s reference %s at %s ps (ss, ff) against a mean of %.1f and %.1f ps" $clock $name \
        [join $arrivals " and "] [dict get $means ss] [dict get $means ff]]
      return $name
    }
  }
  error "no plain flop of $clock has an arrival at both corners"
}

if {$corner ne "" && $mode ne ""} {
  # Load one corner alone. With both loaded, the fast model takes the slow
  # corner's clock-to-output delays and hides hold misses at the top.
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_db $out/6_final.odb
  set ::clock_tree_built 1
  read_spef $views/${design}_$corner.spef
  puts "views: $mode model at the $corner corner"

  # Write the timing model from the constraints without port drivers, which
  # the model would count into every arc of the clock port
  set library [model_name $mode $corner]
  set model $views/$library.lib
  read_sdc $views/${design}_${mode}_model.sdc

  # Time the inputs of a gate that share one net apart, as sign-off does.
  # Timed together they made the models up to 11.8 ps pessimistic.
  time_inputs_apart
  write_timing_model -library_name $library $model
  puts "views: wrote $model"

  # Read the model back
  read_liberty $model
  puts "views: $model parsed"

} elseif {$corner ne ""} {
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_db $out/6_final.odb
  puts "views: $corner corner"

  # Extract the parasitics. The kit has one set of extraction rules, so both
  # corners get the same wires.
  set spef $views/${design}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: wrote $spef"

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

  # Move every budget of a clock to one plain flop, keeping the delays. The
  # helper can pick an SRAM clock pin behind its clock gate, and OpenSTA
  # passes no edge through a gate whose test enable is held at 1, so it drops
  # the budgets on that pin when it reads the file in shift mode. Drop the
  # library from the port drivers too: it names the slow corner's file, which
  # a session at the fast corner has not read.
  set references {}
  foreach clock {clk hclk} {
    dict set references $clock [reference_flop $clock]
  }
  set source [open $constraints]
  set lines [split [read $source] \n]
  close $source
  set moved {}
  set target [open $constraints w]
  foreach line $lines {
    if {[regexp {^(set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{)([^\}]*)(\}\].*)$} \
           $line -> head clock pin tail]} {
      if {![dict exists $references $clock]} {
        error "budget on clock $clock, which has no reference flop: $line"
      }
      set line "$head[dict get $references $clock]$tail"
      dict lappend moved "$clock from $pin" 1
    } elseif {[string match "*-reference_pin*" $line]} {
      error "reference pin in a line that was not understood: $line"
    } elseif {[string match "set_driving_cell *" $line]} {
      set line [regsub { -library \S+} $line ""]
    }
    puts $target $line
  }
  close $target
  dict for {origin count} $moved {
    puts "views: moved [llength $count] budgets of $origin"
  }

  # Copy the constraints without port drivers for the models
  set model_constraints $views/${design}_${mode}_model.sdc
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
