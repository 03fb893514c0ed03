# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros without the grid, which would cover them. The clock
# picture leaves out the signal nets and the standard cells as well.
set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)} {
  lappend options {Nets/Signal false} {Nets/Reset false} {{Nets/Tie off} false} \
    {Instances/StdCells/Sequential false} {Instances/StdCells/Combinational false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.25 {*}$arguments $::env(IMAGE_PNG)
