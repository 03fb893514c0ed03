# Worst setup and hold at the SRAM macro inputs

source flow/corners.tcl
set corner $::env(PROBE_CORNER)
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty $file
}
read_lef $tech_lef
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Read the extracted wires when given, else estimate them from the placement
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  set_clock_wires
  estimate_parasitics -placement
}

# Report the worst path of each check into any macro input
set macro_cells {}
foreach master $macro_masters {
  lappend macro_cells {*}[get_cells -filter "ref_name == $master" *]
}
set ends [get_pins -of_objects $macro_cells -filter "direction == input && !is_clock"]
if {[llength $ends] == 0} {
  puts "macro_inputs: FAIL, no macro input found"
  exit 1
}
puts "macro_inputs: $::env(PROBE_DB) at $corner, [llength $ends] macro inputs"
foreach path {max min} {
  report_checks -to $ends -path_delay $path -format full -digits 1 -group_path_count 1
}
