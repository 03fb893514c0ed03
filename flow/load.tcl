# Common loading for every stage

source flow/settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out
set_thread_count $threads

proc read_libraries {} {
  foreach vt $::flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $::lib_dir/$macro.lib
  }
}

proc read_layouts {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::out/$name.odb
  read_constraints
}

proc read_constraints {} {
  read_sdc constraints/func.sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
  puts "saved $name"
}
