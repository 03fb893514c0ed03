# Scan procedures

# Return the driving iterm or input bterm of a net, or an empty list
proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

# Return the one signal input of a buffer, an inverter or a clock gate
proc pass_input {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Follow a net back through buffers, inverters and clock gates to its source
proc trace_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      return {}
    }
    lassign $driver kind term
    if {$kind eq "bterm"} {
      return $driver
    }
    set input [pass_input [$term getInst]]
    if {$input eq ""} {
      return $driver
    }
    set net [$input getNet]
  }
}

# Name the clock port that reaches a flop, or an empty string
proc flop_domain {inst} {
  set source [trace_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] eq "bterm"} {
    return [[lindex $source 1] getName]
  }
  return ""
}

proc is_flop {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach pin {CLK D QN} {
    if {[$inst findITerm $pin] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Find the synchronizer flops: a first stage takes an asynchronous input or a
# flop of the other clock through wiring alone, and a second stage takes a
# first stage so.
proc synchronizer_flops {block async_inputs} {
  set domain {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set domain [$inst getName] [flop_domain $inst]
    }
  }
  set first {}
  dict for {name clock} $domain {
    set source [trace_source [[[$block findInst $name] findITerm D] getNet]]
    lassign $source kind term
    if {$kind eq "bterm" && [$term getName] in $async_inputs} {
      lappend first $name
    } elseif {$kind eq "iterm" && [dict exists $domain [[$term getInst] getName]]} {
      if {[dict get $domain [[$term getInst] getName]] ne $clock} {
        lappend first $name
      }
    }
  }
  set second {}
  dict for {name clock} $domain {
    set source [trace_source [[[$block findInst $name] findITerm D] getNet]]
    lassign $source kind term
    if {$kind eq "iterm" && [[$term getInst] getName] in $first} {
      lappend second $name
    }
  }
  return [list $first $second $domain]
}

# Order placed instances along a serpentine of vertical strips
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $strip)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}
