name,figure,value
wfst_decoder,bench_lanes,2
wfst_decoder,bench_sustained_arcs_per_cycle,1.44
wfst_decoder,cell_area_um2,20136.7
wfst_decoder,core_area_um2,55610.1
wfst_decoder,die_area_um2,57600
wfst_decoder,excepted_endpoints,692
wfst_decoder,exceptions,13
wfst_decoder,hold_slack_ns,0.009889
wfst_decoder,max_delays_ns,3.676
wfst_decoder,period_ns,1.176
wfst_decoder,power_mw,71.0526
wfst_decoder,setup_slack_ns,0.114475
wfst_decoder,sustained_arcs_per_lane,0.72
wfst_decoder,synth_cells,91234
wfst_decoder,timed_endpoints,123844
wfst_decoder,wire_length_um,880976
wfst_decoder_eco2,bench_lanes,2
wfst_decoder_eco2,bench_sustained_arcs_per_cycle,1.44
wfst_decoder_eco2,cell_area_um2,20100.8
wfst_decoder_eco2,core_area_um2,55610.1
wfst_decoder_eco2,die_area_um2,57600
wfst_decoder_eco2,excepted_endpoints,692
wfst_decoder_eco2,exceptions,12
wfst_decoder_eco2,hold_slack_ns,0.010898
wfst_decoder_eco2,max_delays_ns,3.676
wfst_decoder_eco2,period_ns,1.176
wfst_decoder_eco2,power_mw,80.0534
wfst_decoder_eco2,setup_slack_ns,0.111183
wfst_decoder_eco2,sustained_arcs_per_lane,0.72
wfst_decoder_eco2,synth_cells,115911
wfst_decoder_eco2,timed_endpoints,115580
wfst_decoder_eco2,wire_length_um,954557
