# Filler cells

source flow/corners.tcl
read_clocked_stage 5_2_detailed_route

# Fill the gaps in the rows and tie the fillers' rails to the supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 6_final
write_verilog $out/6_final.v

# Read the constraints again on the extracted wires, so that the port
# budgets count from the register at the mean arrival of the routed tree
extract_routed $platform/rcx_patterns.rules
read_constraints
set_clock_wires
report_corners 6_final
report_size 6_final
