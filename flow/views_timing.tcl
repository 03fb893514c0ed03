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

# Check that every driver with a load has its wires
source flow/views_wires.tcl
check_wires "views_timing: $mode $corner"

read_sdc $::env(CHECK_SDC)

# Check the constraints for gaps
set setup_report $checks/$name.check_setup.txt
check_setup -verbose > $setup_report
set source [open $setup_report]
set findings [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*$}]
close $source

# Leave out the spare flops, whose clock pins are tied until an ECO uses
# them, and the count above them when it counts them alone
set spares [lsearch -all -inline -regexp $findings {^\s*spare_\S+/CLK$}]
set findings [lsearch -all -inline -not -regexp $findings {^\s*spare_\S+/CLK$}]
set findings [lsearch -all -inline -not -exact $findings "Warning: There are [llength $spares] unclocked register/latch pins."]

# Leave out the timer's note at each clock gate whose test pin the
# constraints hold at 0 against the 1 that scan_en gives it in shift
set findings [lsearch -all -inline -not -regexp $findings {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+u_icg(_copy_\d+)?/SE\.$}]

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
