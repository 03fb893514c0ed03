# Clock insertion, skew and slew

source flow/corners.tcl
set database $::env(CLOCK_DB)
set mode_sdc $::env(CLOCK_SDC)
set process $::env(CLOCK_CORNER)
set insertion_max [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : $clock_insertion_max}]
set skew_max [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : $clock_skew_max}]
set slew_max [expr {[info exists ::env(CLOCK_SLEW_MAX)] ? $::env(CLOCK_SLEW_MAX) : $clock_slew_max}]
set mode [file rootname [file tail $mode_sdc]]

# Load one corner alone, as sign-off times it
foreach file [corner_libraries $process] {
  read_liberty $file
}
read_lef $tech_lef
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set_clock_wires
puts "clock_report: $database, $mode mode, $process corner"

# Extract a routed layout, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed $platform/rcx_patterns.rules
  puts "clock_report: wires extracted"
} else {
  estimate_parasitics -placement
  puts "clock_report: wires estimated from the placement"
}

# Collect the clock pins of registers and macros by clock, each pin once
set failures 0
set sinks [dict create]
set seen [dict create]
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -filter "ref_name == $master" *]
}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] \
                    [get_pins -of_objects $macro_cells -filter "is_clock"]] {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1

  # Skip the spare flops, whose clock pins are tied until an ECO uses them
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts "FAIL [get_full_name $pin] has no clock in $mode mode"
    incr failures
    continue
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] $pin
  }
}

# Insertion is the latest arrival, skew its spread over all pins of a clock
dict for {clock pins} $sinks {
  set latest -1e30
  set earliest 1e30
  set worst_slew 0.0
  set latest_pin ""
  set earliest_pin ""
  set slew_pin ""
  set untimed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock_report: %s %s %s: %d pins, insertion %.1f ps, skew %.1f ps, slew %.1f ps" \
    $mode $process $clock [llength $pins] $latest $skew $worst_slew]
  puts "  latest $latest_pin"
  puts "  earliest $earliest_pin"
  puts "  slowest edge $slew_pin"
  if {$untimed} {
    puts "FAIL $clock: $untimed clock pins have no arrival"
    incr failures
  }
  if {$clock ne "clk"} {
    continue
  }
  if {$latest > $insertion_max} {
    puts [format "FAIL %s insertion %.1f ps over %.1f ps" $clock $latest $insertion_max]
    incr failures
  }
  if {$skew > $skew_max} {
    puts [format "FAIL %s skew %.1f ps over %.1f ps" $clock $skew $skew_max]
    incr failures
  }
  if {$worst_slew > $slew_max} {
    puts [format "FAIL %s clock pin slew %.1f ps over %.1f ps" $clock $worst_slew $slew_max]
    incr failures
  }
}
if {![dict exists $sinks clk]} {
  puts "FAIL no clock pin of clk found"
  incr failures
}

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: within limits in $mode mode at $process"
