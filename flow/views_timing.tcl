# Hand-off constraints read alone

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_OUT)
set checks $::env(CHECK_OUT)
set name $::env(CHECK_NAME)
puts "views_timing: $mode $corner reading $::env(CHECK_SDC)"

# Read one corner, the hand-off netlist and its parasitics. The fast files
# are named from the slow ones, as in the layout stages.
set process [string toupper $corner]
foreach vt $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty [string map [list _SS_ _${process}_] $slow]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# Every driver with a load must have its wires. Full adders leave some CON
# outputs unused, and those nets have no wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "views_timing: $mode $corner FAIL, no parasitic annotation report"
  exit 1
}
set loaded {}
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found *" $line]} {
    set listing [string match "Found * unannotated drivers*" $line]
    continue
  }
  set driver [string trim $line]
  if {!$listing || $driver eq ""} {
    continue
  }
  set pins [get_pins -quiet $driver]
  if {![llength $pins]} {
    set pins [get_ports -quiet $driver]
  }
  if {![llength $pins]} {
    puts "views_timing: $mode $corner FAIL, unannotated driver not understood: $driver"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $driver
  }
}
if {[llength $loaded]} {
  puts "views_timing: $mode $corner FAIL, [llength $loaded] drivers with loads have no wires: [lrange $loaded 0 9]"
  exit 1
}
puts "views_timing: $mode $corner $unannotated drivers without wires, none with a load"

read_sdc $::env(CHECK_SDC)

# Check the constraints for gaps
set setup_report $checks/$name.check_setup.txt
check_setup -verbose > $setup_report
set source [open $setup_report]
set findings [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*$}]
close $source

# Write the block's own worst arcs at its ports
source flow/views_ports.tcl
set rows [write_port_arcs $checks/$name.tsv.new]
puts "views_timing: wrote $rows arcs to $checks/$name.tsv.new"
foreach crossing $port_crossings {
  puts "views_timing: $mode $corner port path across clocks: $crossing"
}
puts "views_timing: $mode $corner [llength $port_crossings] port paths across clocks"

# Report the result last, so that a crash on the way never reads as clean
if {[llength $findings]} {
  foreach line [lrange $findings 0 19] {
    puts "views_timing: $line"
  }
  puts "views_timing: $mode $corner check_setup FAIL, [llength $findings] lines in $setup_report"
  exit 1
}
puts "views_timing: $mode $corner check_setup clean"
