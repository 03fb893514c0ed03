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

# Place the pins by interface edge
foreach group $pin_places {
  lassign $group patterns edge low high
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

# Put the core clock at the southwest corner, where the clock spine arrives.
# The location is the pin's centre, so it is raised by half the pin's length
# to keep the whole pin inside the die.
lassign $clock_pin clock_name clock_edge clock_x
place_pin -pin_name $clock_name -layer $pin_layer_vertical -location [list $clock_x 0.25] -pin_size {0.024 0.5}

# Spread the other pins within their regions
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_1_floorplan
