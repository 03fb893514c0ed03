# ECO filler cells

source flow/corners.tcl
source flow/eco_settings.tcl
read_clocked_stage eco_6_repair
set started [clock seconds]

# Fill the gaps in the rows and tie the fillers' rails to the supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage eco_final
write_verilog $out/eco_final.v

extract_routed $platform/rcx_patterns.rules
report_corners eco_final
report_size eco_final
set setup_ss [expr {[sta::worst_slack_scene [sta::find_corner ss] max] * 1e12}]
set hold_ff [expr {[sta::worst_slack_scene [sta::find_corner ff] min] * 1e12}]
puts [format "eco_fill: filled and saved eco_final, setup %.1f ps at SS, hold %.1f ps at FF, %d s" \
  $setup_ss $hold_ff [expr {[clock seconds] - $started}]]
