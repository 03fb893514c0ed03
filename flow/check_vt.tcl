# Threshold flavor share

set path [lindex $argv 0]
set slvt_max [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]
if {$path eq "" || ![file readable $path]} {
  puts "check_vt: FAIL cannot read '$path' (give a DEF or a netlist, then the SLVT limit in percent)"
  exit 1
}
puts "check_vt: reading $path"

# Collect the master of every instance
set masters {}
set stream [open $path]
if {[string match *.def $path]} {
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
} else {
  set skip {module input output inout wire assign endmodule}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
        && $master ni $skip} {
      lappend masters $master
    }
  }
}
close $stream
if {![llength $masters]} {
  puts "check_vt: FAIL no instances found in $path"
  exit 1
}

# Sort into flavors, leaving out taps, fill, decaps and macros
array set count {LVT 0 SLVT 0 RVT 0 excluded 0 macro 0}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr count(excluded)
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    incr count([dict get {L LVT SL SLVT R RVT} $suffix])
  } else {
    incr count(macro)
  }
}
set cells [expr {$count(LVT) + $count(SLVT) + $count(RVT)}]
if {$cells == 0} {
  puts "check_vt: FAIL no standard cells in $path"
  exit 1
}

# Report the shares
foreach flavor {LVT SLVT RVT} {
  puts [format "check_vt: %-5s %7d  %5.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "check_vt: %d standard cells counted, %d taps, fill or decap cells and %d macro instances left out" \
  $cells $count(excluded) $count(macro)]

set share [expr {100.0 * $count(SLVT) / $cells}]
if {$share > $slvt_max} {
  puts [format "check_vt: FAIL SLVT is %.1f%% of the standard cells, over %.1f%%" $share $slvt_max]
  exit 1
}
puts [format "check_vt: PASS SLVT is %.1f%% of the standard cells, within %.1f%%" $share $slvt_max]
