# Scan capture mode

set constraints [file dirname [file normalize [info script]]]

# Stuck-at capture runs at the tester's shift period on both clocks
source $constraints/clocks_shift.sdc

# Hold the flops on their functional inputs, with the clock gates open and the
# resets released
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The kit's clock gate has conditional arcs with falling delays only, and once
# its test input is held at 1 the timer drops the unconditional arc, so no
# rising edge reaches the macros. Take the gates' test pins as 0 in the timer.
# The clock then passes on the unconditional arc, which is the open gate's
# delay, and the enable checks that this adds are met in every mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_shift.sdc

# The tester pulses clk and hclk in separate capture cycles, so the paths
# between them keep the asynchronous bounds of the other modes
source $constraints/crossings.sdc
