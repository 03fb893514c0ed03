# Scan shift mode

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks_shift.sdc

# Hold the chains in shift, with the clock gates open and the resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The kit's clock gate has conditional arcs with falling delays only, and once
# its test input is held at 1 the timer drops the unconditional arc, which
# would leave every flop behind a gate without a clock in shift. Take the
# gates' test pins as 0 in the timer, so the clock passes on the open gate's
# delay, as in capture. The enable checks that this adds are met at 10 ns.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc
source $constraints/crossings.sdc
