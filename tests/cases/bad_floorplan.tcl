# Floorplan that breaks its targets

source flow/load.tcl
read_libraries
read_db $out/3_4_place_detail.odb
set block [ord::get_db_block]

# Turn one bank SRAM in place, so that its pins face away from its bank's logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}

# Take everything that chain 3's scan input drives off it
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  $iterm disconnect
  puts "cut chain 3 at [[$iterm getInst] getName]"
}

# Move one arc port to the north edge
set pin [lindex [[$block findBTerm arc0_valid] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
foreach shape [$pin getBoxes] {
  set layer [$shape getTechLayer]
}
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 500}] 100024 [$die yMax]
puts "moved arc0_valid to the north edge"

write_def $out/bad_floorplan.def
