# ECO netlist

source flow/load.tcl
source flow/eco_settings.tcl

# Read the start database and find the edit list
if {![info exists ::env(ECO_START)] || ![file exists $::env(ECO_START)]} {
  error "eco_netlist: ECO_START must name the start database"
}
read_libraries
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set edits [expr {[info exists ::env(ECO_CONES)] ? $::env(ECO_CONES) : "$out/$eco_cones_dir"}]
foreach file {cells connections endpoints removed} {
  if {![file exists $edits/$file.tsv]} {
    error "eco_netlist: no edit list $edits/$file.tsv, run flow/eco_cones.py first"
  }
}
puts "eco_netlist: start $::env(ECO_START), edit list $edits"

# Read an edit list file without its title line
proc read_rows {file} {
  set handle [open $file]
  gets $handle
  set rows {}
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $handle
  return $rows
}

# Remove the fill
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco_netlist: removed $fill fill cells"

# Track the changes for the manifest
set new_insts {}
set new_flops {}
set removed_insts {}
set removed_nets {}
set changed [dict create]

# Remove the registers that the new netlist no longer has. A scan flop's
# place in its chain is closed up first, so that the chain stays whole.
foreach row [read_rows $edits/removed.tsv] {
  set name [lindex $row 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_netlist: removed register $name is not in the database"
  }
  set si [$inst findITerm SI]
  set scan_net [expr {$si eq "NULL" ? "NULL" : [$si getNet]}]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && $scan_net ne "NULL"} {
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        $load connect $scan_net
        dict set changed [$scan_net getName] 1
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
  lappend removed_insts [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco_netlist: removed [llength $removed_insts] registers"

# Create the new cells, unplaced. New registers take their synthesized names,
# escaped as the database holds them, and the synthesized flop master.
set gates 0
foreach row [read_rows $edits/cells.tsv] {
  lassign $row name master_name kind clock_pin clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_netlist: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_netlist: $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_netlist: could not create $name"
  }
  lappend new_insts [$inst getName]
  if {$kind eq "register"} {
    lappend new_flops [list [$inst getName] $clock]
  } else {
    incr gates
  }
}
puts "eco_netlist: created $gates gates and [llength $new_flops] registers"

# Create the internal nets of the copied cones
set nets 0
foreach file {connections endpoints} {
  foreach row [read_rows $edits/$file.tsv] {
    lassign $row inst pin kind source
    if {$kind eq "net" && [$block findNet $source] eq "NULL"} {
      odb::dbNet_create $block $source
      dict set changed $source 1
      incr nets
    }
  }
}
puts "eco_netlist: created $nets nets"

# Find the database net of a source, making a net for an output that has
# none. An input port is read behind the buffer that the flow put on it.
set tie_count 0
proc source_net {kind source pin} {
  global block db eco_prefix eco_tie_low eco_tie_high tie_count new_insts changed
  switch $kind {
    net {
      return [$block findNet $source]
    }
    reg - macro - gate {
      set inst [$block findInst $source]
      if {$inst eq "NULL"} {
        error "eco_netlist: leaf $source is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_netlist: leaf $source has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $eco_prefix[regsub -all {[^A-Za-z0-9_]+} "${source}_$pin" _]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL"} {
        error "eco_netlist: no port $source"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $source]
        $bterm connect $net
      }
      if {[$net getSigType] eq "CLOCK"} {
        error "eco_netlist: leaf $source is a clock port"
      }
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      lassign [expr {$source eq "1" ? $eco_tie_high : $eco_tie_low}] master_name tie_pin
      set name ${eco_prefix}tie_$tie_count
      incr tie_count
      set tie [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $tie_pin] connect $net
      lappend new_insts $name
      return $net
    }
  }
  error "eco_netlist: unknown source kind $kind"
}

# Wire the copied cones to each other and to their leaves
set wired 0
foreach row [read_rows $edits/connections.tsv] {
  lassign $row name pin kind source source_pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_netlist: $name has no pin $pin"
  }
  set net [source_net $kind $source $source_pin]
  $iterm connect $net
  dict set changed [$net getName] 1
  incr wired
}
puts "eco_netlist: made $wired connections, $tie_count through new tie cells"

# Reconnect the changed endpoints. An output port is driven through the
# buffer that the flow put in front of it, whose input takes the new cone.
set reconnected 0
set dropped {}
foreach row [read_rows $edits/endpoints.tsv] {
  lassign $row name pin kind source source_pin status
  set net [source_net $kind $source $source_pin]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set port_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$port_net eq "NULL"} {
      error "eco_netlist: output port $pin has no net"
    }
    set iterm {}
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set iterm [$buffer findITerm A]
        }
      }
    }
    if {$iterm eq ""} {
      error "eco_netlist: output port $pin is not driven by a port buffer"
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_netlist: endpoint $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_netlist: endpoint $name has no pin $pin"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      continue
    }
    $iterm disconnect
    dict set changed [$old getName] 1
    lappend dropped $old
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  incr reconnected
}
puts "eco_netlist: reconnected $reconnected endpoints"

# Sweep the gates that drive nothing, net by net from the loads that the
# endpoints dropped, after one pass over the whole block. Registers, macros,
# taps, cells without outputs and cells on a clock net always stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && [has_loads $net]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set work {}
foreach net $dropped {
  lappend work [$net getName]
}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
  }
}
set swept 0
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![sweepable $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set input [$pin getNet]
      if {$input ne "NULL" && [$pin isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend work [$input getName]
        dict set changed [$input getName] 1
      }
    }
    lappend removed_insts [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "eco_netlist: swept $swept gates and [llength $removed_nets] nets"

# Every net that a new or reconnected pin reads must have a driver
set changed_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven && [has_loads $net]} {
    error "eco_netlist: net $name has loads and no driver"
  }
  lappend changed_nets $name
}
global_connect

# Write the manifest for the later stages
set manifest [open $out/eco_changes.tcl w]
puts $manifest "set eco_new_insts [list $new_insts]"
puts $manifest "set eco_new_flops [list $new_flops]"
puts $manifest "set eco_removed_insts [list $removed_insts]"
puts $manifest "set eco_changed_nets [list $changed_nets]"
puts $manifest "set eco_removed_nets [list $removed_nets]"
close $manifest

save_stage eco_1_netlist
puts "eco_netlist: removed $fill fill cells, copied $gates gates and [llength $new_flops] registers\
with $tie_count tie cells, reconnected $reconnected endpoints, removed [llength $removed_insts] cells\
([expr {[llength $removed_insts] - $swept}] registers, $swept swept), $nets new nets, [llength $changed_nets] nets changed"
