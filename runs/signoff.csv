name,figure,value
wfst_decoder,bench_lanes,2
wfst_decoder,bench_sustained_arcs_per_cycle,1.23
wfst_decoder,cell_area_um2,17350.3
wfst_decoder,core_area_um2,55610.1
wfst_decoder,die_area_um2,57600
wfst_decoder,excepted_endpoints,564
wfst_decoder,exceptions,12
wfst_decoder,hold_slack_ns,0.007705
wfst_decoder,max_delays_ns,3.676
wfst_decoder,period_ns,1.176
wfst_decoder,power_mw,74.3218
wfst_decoder,setup_slack_ns,0.151094
wfst_decoder,sustained_arcs_per_lane,0.615
wfst_decoder,synth_cells,98461
wfst_decoder,timed_endpoints,99512
wfst_decoder,wire_length_um,850690
