# Parasitics check shared by the view timing scripts

# Fail unless every driver with a load has its wires. Full adders leave some
# CON outputs unused, and those nets have no wires.
proc check_wires {label} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "$label FAIL, no parasitic annotation report"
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
      puts "$label FAIL, unannotated driver not understood: $driver"
      exit 1
    }
    # Skip a pin that synthesis left unconnected, which the timer gives a
    # null net
    set net [get_nets -quiet -of_objects $pins]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $driver
    }
  }
  if {[llength $loaded]} {
    puts "$label FAIL, [llength $loaded] drivers with loads have no wires: [lrange $loaded 0 9]"
    exit 1
  }
  puts "$label $unannotated drivers without wires, none with a load"
}
