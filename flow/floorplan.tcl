# Floorplan

source flow/load.tcl

# Read the netlist and the functional constraints
read_libraries
read_layouts
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# Place each macro by its region, inside the rows' snapped core
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set placed {}
foreach place $macro_places {
  lassign $place master pattern x y orientation
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]] && [$inst getName] ni $placed} {
      lappend candidates [$inst getName]
    }
  }
  if {![llength $candidates]} {
    error "no $master left for $pattern"
  }
  set name [lindex [lsort -dictionary $candidates] 0]
  set x [expr {max($x, $core_x)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed $name
  puts "placed $name at $x $y $orientation"
}

# Stop on a macro that no region claims
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] has no region"
  }
}

# Cut the rows around each macro for its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Read the pin places. The pins stay where release 1.3 put them, so that a top
# level built on that abstract needs no new routes for a later netlist.
set pin_file flow/pin_places.csv
set source [open $pin_file]
set pin_entries {}
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] name direction layer x_low y_low x_high y_high
  dict set pin_entries $name [list $direction $layer $x_low $y_low $x_high $y_high]
}
close $source
puts "read [dict size $pin_entries] pin places from $pin_file"

# Stop on a port without a place or a place without a port
set unmatched 0
set signal_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend signal_terms $bterm
  if {![dict exists $pin_entries $name]} {
    puts "port $name has no place in $pin_file"
    incr unmatched
  } elseif {[string tolower [$bterm getIoType]] ne [lindex [dict get $pin_entries $name] 0]} {
    puts "port $name is [string tolower [$bterm getIoType]], not [lindex [dict get $pin_entries $name] 0] as in $pin_file"
    incr unmatched
  }
}
foreach name [dict keys $pin_entries] {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "$pin_file places $name, which is no port of $design"
    incr unmatched
  }
}
if {$unmatched} {
  error "$unmatched ports and pin places do not match"
}

# Place each pin by its centre and size
set dbu [$block getDefUnits]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
dict for {name entry} $pin_entries {
  lassign $entry direction layer x_low y_low x_high y_high
  set location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
  set size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Check every shape against its entry, to the database unit
set moved 0
foreach bterm $signal_terms {
  set name [$bterm getName]
  lassign [dict get $pin_entries $name] direction layer x_low y_low x_high y_high
  set wanted [list $layer [to_dbu $x_low] [to_dbu $y_low] [to_dbu $x_high] [to_dbu $y_high]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list $wanted]} {
    puts "pin $name is at $shapes, not $wanted"
    incr moved
  }
}
if {$moved} {
  error "$moved pins are not where $pin_file places them"
}
puts "placed [llength $signal_terms] pins from $pin_file"

save_stage 2_1_floorplan
