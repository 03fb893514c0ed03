# Detailed placement

source flow/load.tcl
read_stage 3_3_repair

# Add the spare cells, so that legalization places them and utilization
# counts them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
source flow/spares.tcl

# Legalize, then flip cells for shorter wires
detailed_placement
optimize_mirroring
check_placement -verbose
report_spares

save_stage 3_4_place_detail
write_verilog $out/3_4_place_detail.v

# Report the slow corner after placement
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/paths_max.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/ends_max.txt
report_design_area > $reports/area.txt

# Count cells by threshold voltage
set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set flavors [open $reports/flavors.txt w]
dict for {flavor count} $counts {
  puts $flavors [format "%-6s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $flavors [format "%-6s %7d" cells $total]
close $flavors
report_worst_slack -max
report_tns
report_design_area
