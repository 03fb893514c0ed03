# Scan shift mode

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks_shift.sdc

# Hold the chains in shift, with the clock gates open and the resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc
source $constraints/crossings.sdc
