# Timing model read alone

source flow/settings.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set checks $::env(CHECK_OUT)
set model $::env(CHECK_MODEL)
puts "views_model: $mode $corner reading $model"

# Read the port driver's library and the model
set process [string toupper $corner]
set slow [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty [string map [list _SS_ _${process}_] $slow]
read_liberty $model

# Wrap the model's cell in a top with the same ports
set cell [lindex [get_lib_cells */$design] 0]
if {$cell eq ""} {
  puts "views_model: $mode $corner FAIL, no cell $design in $model"
  exit 1
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] ""] : ""}]
  lappend names [$port name]
  lappend declarations "  $direction $range [$port name];"
  lappend connections "    .[$port name]([$port name])"
}
$ports finish
set wrapper $checks/model_top_${mode}_$corner.v
set file [open $wrapper w]
puts $file "module model_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_top

# Take the clocks, port budgets, drivers, loads, case analysis and exceptions
# of the hand-off SDC, without the reference pins, which lie inside the block.
# Keep the derates that apply to the whole design apart for a second pass.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
          set_input_delay set_output_delay set_max_delay set_false_path}
set derates {}
set source [open $::env(CHECK_SDC)]
set command ""
set taken 0
while {[gets $source line] >= 0} {
  if {[string match {*\\} $line]} {
    append command [string range $line 0 end-1]
    continue
  }
  append command $line
  set words [split [string trim $command]]
  if {[lindex $words 0] in $kept} {
    eval [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command ""]
    incr taken
  } elseif {[lindex $words 0] eq "set_timing_derate" && ![string match {*\[*} $command]} {
    lappend derates $command
  }
  set command ""
}
close $source
puts "views_model: took $taken commands and [llength $derates] design derates from $::env(CHECK_SDC)"

# Write the model's worst arcs at its ports, as written and with the block's
# derates on the model
source flow/views_ports.tcl
set rows [write_port_arcs $checks/model_${mode}_$corner.tsv.new]
puts "views_model: wrote $rows arcs to $checks/model_${mode}_$corner.tsv.new"
foreach command $derates {
  eval $command
}
set rows [write_port_arcs $checks/derated_${mode}_$corner.tsv.new]
puts "views_model: wrote $rows arcs with [join $derates {, }] to $checks/derated_${mode}_$corner.tsv.new"
puts "views_model: $mode $corner done"
