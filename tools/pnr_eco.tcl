# Place-and-route hooks of the ECO stages

# Name the nets behind the pins that an ECO's detailed route found no access
# to (DRT-1231), from the router's message, or none for any other failure
proc pin_access_nets {message} {
  if {![string match *DRT-1231* $message]} {
    return {}
  }
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}
