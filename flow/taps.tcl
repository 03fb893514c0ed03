# Well taps

source flow/load.tcl
read_stage 2_1_floorplan

# Put taps along every row and caps at its ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 2_2_taps
