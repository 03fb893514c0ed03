# Pin access of the abstract

source flow/settings.tcl
set abstract $::env(PINS_LEF)
set report $::env(PINS_REPORT)
puts "views_pins: reading $abstract"

# Read the kit and the abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "views_pins: FAIL, no macro $design in $abstract"
  exit 1
}

# Make an empty top with one instance of the block and a net on each signal
# pin, so that the router looks for a way into every one
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip views_top]
set block [odb::dbInst_create $top $master u_block]
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [odb::dbNet_create $top "net_[$mterm getName]"]
  [$block findITerm [$mterm getName]] connect $net
  incr pins
}
puts "views_pins: $pins signal pins"

# Leave a margin of free area around the block. The origin lies on a multiple
# of 0.048 um, the step of the M4 and M5 tracks that the pins sit on.
set margin 24.0
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl
place_inst -name u_block -location [list $margin $margin] -status FIRM
puts "views_pins: block at ($margin, $margin) in a [lindex $die 2] um square top"

# Find the access points
pin_access

# Count the pins with a preferred access point, and the sides it is reached
# from. Every side must lead out of the block through the pin's own edge.
set outward {bottom SOUTH right EAST top NORTH left WEST}
set reached 0
set none {}
set inward {}
set sides {}
foreach iterm [$block getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [$mterm getBBox]
  set gaps [dict create bottom [$box yMin] right [expr {[$master getWidth] - [$box xMax]}] \
    top [expr {[$master getHeight] - [$box yMax]}] left [$box xMin]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set points [$iterm getPrefAccessPoints]
  if {![llength $points]} {
    lappend none $name
    continue
  }
  incr reached
  foreach point $points {
    foreach direction {NORTH SOUTH EAST WEST UP DOWN} {
      if {[$point hasAccess $direction]} {
        dict incr sides $direction
        if {$direction ne [dict get $outward $edge]} {
          lappend inward "$name $direction"
        }
      }
    }
  }
}

# Write the result
set file [open $report w]
puts $file "$reached of $pins signal pins reached"
dict for {direction count} $sides {
  puts $file "access from $direction: $count"
}
foreach name $none {
  puts $file "no access: $name"
}
foreach entry [lsort -unique $inward] {
  puts $file "access not through the pin's edge: $entry"
}
close $file
puts "views_pins: $reached of $pins signal pins reached, from [join [dict keys $sides] {, }]"
if {[llength $none] || [llength $inward] || $reached != $pins} {
  foreach name [lrange $none 0 19] {
    puts "views_pins: no access to $name"
  }
  foreach entry [lrange [lsort -unique $inward] 0 19] {
    puts "views_pins: access not through the pin's edge: $entry"
  }
  puts "views_pins: FAIL, [llength $none] pins without access, [llength [lsort -unique $inward]] reached from inside"
  exit 1
}
puts "views_pins: PASS"
