# Functional mode

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks_func.sdc

# Hold the test controls inactive, as the system does in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_func.sdc
source $constraints/crossings.sdc
