# Placement checks for CI

source flow/load.tcl
read_libraries
read_db $out/$::env(CHECK_STAGE).odb
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Note every query in the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command {args} [format {
    set found [::ci_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
set mode_sdc $::env(CHECK_SDC)
read_sdc $mode_sdc
foreach query $unmatched {
  fail "$mode_sdc: '$query' matches nothing"
}

# Every endpoint must be constrained
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  fail "check_setup in $mode_sdc:\n$setup_text"
}

# Macros must be fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin must be on its net, and each net whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr floating
      if {$floating <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}

# Legalize a globally placed design in this session only, so that every cell
# sits on its rails for the grid check
if {![catch {check_placement} message]} {
  puts "placement is legal"
  write_def $out/ci_legal.def
} else {
  detailed_placement
  write_def $out/ci_legal.def
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: all passed for $mode_sdc on $::env(CHECK_STAGE)"
