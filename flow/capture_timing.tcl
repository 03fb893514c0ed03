# Scan capture timing

source flow/settings.tcl
set corner $::env(CAPTURE_CORNER)
set checks $::env(CHECK_OUT)
set name $::env(CAPTURE_NAME)
puts "capture_timing: $corner reading $::env(CAPTURE_SDC)"

# Read one corner, the final netlist and its parasitics. The fast files are
# named from the slow ones, as in the layout stages.
set process [string toupper $corner]
foreach vt $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty [string map [list _SS_ _${process}_] $slow]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(CAPTURE_NETLIST)
link_design $design
read_spef $::env(CAPTURE_SPEF)

# Check that every driver with a load has its wires
source flow/views_wires.tcl
check_wires "capture_timing: $corner"

# Read the capture constraints behind the built trees
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set findings {}

# Check the constraints for gaps
set setup_report $checks/$name.check_setup.txt
check_setup -verbose > $setup_report
set source [open $setup_report]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*$}]
close $source

# Leave out the spare flops, whose clock pins are tied until an ECO uses
# them, and the count above them when it counts them alone
set spares [lsearch -all -inline -regexp $lines {^\s*spare_\S+/CLK$}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_\S+/CLK$}]
set lines [lsearch -all -inline -not -exact $lines "Warning: There are [llength $spares] unclocked register/latch pins."]

# Leave out the timer's note at each clock gate whose test pin the
# constraints hold at 0 against the 1 that scan_en gives it in shift
set lines [lsearch -all -inline -not -regexp $lines {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+u_icg(_copy_\d+)?/SE\.$}]
foreach line $lines {
  lappend findings "check_setup: [string trim $line]"
}

# Walk from a pin through combinational cells to the register, macro and
# port pins that it reaches
proc reached_ends {pin} {
  set seen [dict create]
  set ends [dict create]
  set queue [list [get_nets -of_objects $pin]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      dict incr ends "output port"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} {
        continue
      }
      dict set seen $load_name 1
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|fake)} $master]} {
        dict incr ends "[regsub {x\d.*$|_\d.*$} $master {}]/[get_property $load lib_pin_name]"
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      }
    }
  }
  return $ends
}

# Find the selects of test_mode: the cells that its port reaches through
# buffers and inverters
set tree [list [get_nets test_mode]]
set selects {}
while {[llength $tree]} {
  set net [lindex $tree 0]
  set tree [lrange $tree 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      lappend tree [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend selects $cell
    }
  }
}
if {![llength $selects]} {
  lappend findings "test_mode reaches no select"
}

# Report each select, its value in capture and the timed paths through it.
# Capture holds test_mode, so every select must be held too.
set select_report $checks/$name.selects.txt
set select_file [open $select_report w]
foreach cell $selects {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set value [sta::pin_sim_logic_value $output]
  set reach [join [lmap {end count} [reached_ends $output] {string cat $count " " $end}] ", "]
  set timed 0
  foreach check {max min} {
    foreach end [find_timing_paths -through $output -path_delay $check -group_path_count 5 -endpoint_path_count 1] {
      if {![$end is_unconstrained]} {
        incr timed
      }
    }
  }
  set line "select [get_full_name $cell] ([get_property $cell ref_name]) held at $value, $timed timed paths, reaches $reach"
  puts "capture_timing: $corner $line"
  puts $select_file $line
  if {$timed} {
    report_checks -through $output -path_delay min_max -format full_clock_expanded >> $select_report
  }
  if {$value ni {0 1}} {
    lappend findings "select [get_full_name $cell] is not held by the case analysis"
  }
}
close $select_file

# Paths into and out of the macros, whose clocks run through the forced-open
# gates
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
foreach {label selection} [list into "-to {$macro_inputs}" "out of" "-from {$macros}"] {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_unconstrained]} {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      lappend findings "no timed $check path $label the macros"
      puts "capture_timing: $corner paths $label the [llength $macros] macros, $check none timed"
    } else {
      puts [format "capture_timing: %s paths %s the %d macros, %s worst slack %.1f ps" $corner $label [llength $macros] $check $worst]
    }
  }
}

# Count the endpoints without a setup check. Pins held constant and clock
# pins are left out, and so are the inputs of unclocked gates that another
# input holds, which end a path only because the case analysis blocks it.
set timed 0
set blocked 0
set dangling 0
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e20} {
    incr timed
    continue
  }
  # An output pin that synthesis left unconnected, such as the unused sum of
  # a full adder, ends no path. The timer gives such a pin a null net.
  if {[get_property $pin direction] eq "output" && [catch {get_full_name [get_nets -quiet -of_objects $pin]}]} {
    incr dangling
    continue
  }
  if {![sta::Pin_is_top_level_port $pin]} {
    set others [get_pins -of_objects [get_cells -of_objects $pin]]
    set clocked [llength [lsearch -all [lmap other $others {sta::is_clock $other}] 1]]
    set held [llength [lsearch -all -regexp [lmap other $others {sta::pin_sim_logic_value $other}] {^[01]$}]]
    if {!$clocked && $held} {
      incr blocked
      continue
    }
  }
  lappend unconstrained [get_full_name $pin]
}
puts "capture_timing: $corner $timed endpoints timed, $blocked gate inputs blocked by the case analysis, $dangling unconnected outputs, [llength $unconstrained] unconstrained"
foreach pin [lrange $unconstrained 0 9] {
  puts "capture_timing: $corner unconstrained $pin"
}

# Setup and hold, with the worst paths kept
set verdict pass
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded > $checks/$name.$check.txt
  if {$worst < 0} {
    puts [format "capture_timing: %s %s FAIL, worst slack %.1f ps, tns %.1f ps" $corner $check $worst $tns]
    set verdict fail
  } else {
    puts [format "capture_timing: %s %s worst slack %.1f ps, tns %.1f ps" $corner $check $worst $tns]
  }
  dict set figures $check [format %.1f $worst]
}

# Write the figures, and report the result last so that a crash on the way
# never reads as a pass
set summary [open $checks/$name.tsv.new w]
puts $summary [join {corner setup_ps hold_ps endpoints unconstrained selects held_selects} \t]
set held [llength [lsearch -all -not -inline [lmap cell $selects {sta::pin_sim_logic_value \
  [get_pins -of_objects $cell -filter "direction == output"]}] X]]
puts $summary [join [list $corner [dict get $figures setup] [dict get $figures hold] $timed \
  [llength $unconstrained] [llength $selects] $held] \t]
close $summary
if {[llength $unconstrained]} {
  lappend findings "[llength $unconstrained] unconstrained endpoints"
}
foreach finding [lrange $findings 0 19] {
  puts "capture_timing: $corner $finding"
}
if {[llength $findings] || $verdict ne "pass"} {
  puts "capture_timing: $corner FAIL"
  exit 1
}
puts "capture_timing: $corner pass"
