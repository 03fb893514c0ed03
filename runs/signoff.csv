name,figure,value
wfst_decoder,bench_lanes,2
wfst_decoder,bench_sustained_arcs_per_cycle,1.239
wfst_decoder,cell_area_um2,17598.1
wfst_decoder,core_area_um2,55610.1
wfst_decoder,die_area_um2,57600
wfst_decoder,excepted_endpoints,564
wfst_decoder,exceptions,12
wfst_decoder,hold_slack_ns,0.007976
wfst_decoder,max_delays_ns,3.676
wfst_decoder,period_ns,1.176
wfst_decoder,power_mw,73.9332
wfst_decoder,setup_slack_ns,0.165227
wfst_decoder,sustained_arcs_per_lane,0.6195
wfst_decoder,synth_cells,100032
wfst_decoder,timed_endpoints,100996
wfst_decoder,wire_length_um,848404
wfst_decoder_eco1,bench_lanes,2
wfst_decoder_eco1,bench_sustained_arcs_per_cycle,1.239
wfst_decoder_eco1,cell_area_um2,17687.4
wfst_decoder_eco1,core_area_um2,55610.1
wfst_decoder_eco1,die_area_um2,57600
wfst_decoder_eco1,excepted_endpoints,692
wfst_decoder_eco1,exceptions,12
wfst_decoder_eco1,hold_slack_ns,0.007283
wfst_decoder_eco1,max_delays_ns,3.676
wfst_decoder_eco1,period_ns,1.176
wfst_decoder_eco1,power_mw,74.1118
wfst_decoder_eco1,setup_slack_ns,0.165217
wfst_decoder_eco1,sustained_arcs_per_lane,0.6195
wfst_decoder_eco1,synth_cells,100338
wfst_decoder_eco1,timed_endpoints,101528
wfst_decoder_eco1,wire_length_um,856538
