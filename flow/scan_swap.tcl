# Scan flop swap

source flow/load.tcl
source flow/scan.tcl
read_stage 2_3_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the synchronizer flops, which stay off the chains
lassign [synchronizer_flops $block $scan_async_inputs] first second domain
puts "synchronizer first stages: [llength $first], second stages: [llength $second]"
foreach name [concat $first $second] {
  puts "  not scanned: $name ([dict get $domain $name])"
}

# Replace each plain flop with its scan twin under the same name, since
# later checks pair registers by name. SDFH stores D like DFFHQN and drives QN.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    continue
  }
  if {$name in $first || $name in $second} {
    continue
  }
  set scan_master [$db findMaster SDFH$size$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"
global_connect

save_stage 2_4_scan
