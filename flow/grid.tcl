# Power grid

source flow/load.tcl
read_stage 2_2_taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump map
set bump_rows {}
set bump_columns {}
set bumps [open $bump_file]
gets $bumps
while {[gets $bumps line] > 0} {
  lassign [split $line ,] name net x y
  if {$x ni $bump_columns} { lappend bump_columns $x }
  if {$y ni $bump_rows} { lappend bump_rows $y }
}
close $bumps

# Check that the map is the regular grid that the straps assume
lassign $bump_origin origin_x origin_y
foreach {values origin} [list $bump_columns $origin_x $bump_rows $origin_y] {
  foreach value $values {
    set steps [expr {($value - $origin) / $bump_pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "bump at $value is off the $bump_pitch um grid from $origin"
    }
  }
}

# Rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Put a VDD and a VSS strap under every bump row (M8) and column (M9), the
# VDD strap on the low side of the bump centre and the VSS strap on the high
# side, so that each bump of the checkerboard lands on a strap of its own net.
# Seven more pairs lie between bump rows and between bump columns, because M8
# and M9 held most of the drop with fewer pairs. Stripe offsets count to the strap's centre line
# from the core's corner, and start with the lowest pair inside the core.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set pair_spacing [expr {2 * $strap_pair_offset - $strap_m8_m9_width}]
set m8_offset [expr {fmod($origin_y - $strap_pair_offset - $core_y, $strap_m8_m9_pitch)}]
set m9_offset [expr {fmod($origin_x - $strap_pair_offset - $core_x, $strap_m8_m9_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_m9_width -spacing $pair_spacing -pitch $strap_m8_m9_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_m8_m9_width -spacing $pair_spacing -pitch $strap_m8_m9_pitch -offset $m9_offset -starts_with POWER

# Join the layers. The cut pitches above M6 keep the via arrays within the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Cross every macro with M5 to reach its M4 supply pins
lassign $strap_m5 width pitch offset
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin must be on its net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_grid
