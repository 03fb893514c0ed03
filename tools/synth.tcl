# Synthesis of wfst_decoder

source flow/settings.tcl
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out
set_thread_count $threads

# Read the slow corner, LVT first so that it sets the units
foreach vt $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macro views last
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Read the layers, so that wires are estimated from the process
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Map to LVT and SLVT flops and gates that have scan twins
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its source name and polarity, for the scan
# stages and the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_layout_estimate -no_port_buffers

read_rtl -top $design {*}$sources
link_design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build, keeping the stages and hints for the equivalence check
synthesize -effort medium -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$design.v
report_results
