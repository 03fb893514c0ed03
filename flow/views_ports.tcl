# Port arcs by group

set port_groups {
  arcreq {arcreq_*}
  arc {arc0_* arc1_*}
  score {score_*}
  word {word_*}
  ahb {ahb_*}
  scan {scan_in* scan_out* scan_en test_mode}
  reset {rst_n hresetn}
}

# Write the worst arc of each group, direction and check as a table. An input
# arc is the setup or hold time at the port against the clock edge at the
# clock port, an output arc the arrival at the port after that edge, as a
# timing model gives them. An output's launch edge is taken as the last edge
# of its clock before the launching register's output switches, which holds
# while clock latency and clock-to-output stay under one period. Paths that
# cross between clocks are listed in port_crossings.
proc write_port_arcs {file} {
  set ::port_crossings {}
  set table [open $file w]
  puts $table [join {group direction check arc_ps port register launch capture kind} \t]
  set rows 0
  foreach {group patterns} $::port_groups {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} {
        continue
      }
      foreach {check side} {setup max hold min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          set path [$end path]
          set start [$path start_path]
          set launch_clock [lindex [$path tag] 3]
          if {![llength [get_clocks -quiet $launch_clock]]} {
            error "no launch clock in the path tag [$path tag]"
          }
          if {$direction eq "input"} {
            set inside [expr {[$end data_arrival_time] - [$start arrival]}]
            if {$check eq "setup"} {
              set arc [expr {$inside + [$end margin] - [$end target_clk_delay]}]
            } else {
              set arc [expr {[$end target_clk_delay] + [$end margin] - $inside}]
            }
            set port [get_full_name [$start pin]]
            set register [get_full_name [$end pin]]
          } else {
            set period [get_property [get_clocks $launch_clock] period]
            set launch [expr {$period * floor([$start arrival] / $period)}]
            set arc [expr {[$end data_arrival_time] - $launch}]
            set port [get_full_name [$end pin]]
            set register [get_full_name [$start pin]]
          }
          set capture_clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
          set kind [expr {[$end is_path_delay] ? "max_delay" : ([$end is_output_delay] ? "output_delay" : "check")}]
          if {$capture_clock ne $launch_clock} {
            lappend ::port_crossings "$group $direction $check from $launch_clock to $capture_clock at $port"
          }
          set lower [expr {$direction eq "output" && $check eq "hold"}]
          if {![llength $worst] || ($lower ? $arc < [lindex $worst 0] : $arc > [lindex $worst 0])} {
            set worst [list $arc $port $register $launch_clock $capture_clock $kind]
          }
        }
        if {[llength $worst]} {
          lassign $worst arc port register launch_clock capture_clock kind
          puts $table [join [list $group $direction $check [format %.1f [expr {$arc * 1e12}]] \
            $port $register $launch_clock $capture_clock $kind] \t]
          incr rows
        }
      }
    }
  }
  close $table
  return $rows
}
