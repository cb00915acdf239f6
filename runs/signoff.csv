name,figure,value
bettong_fec,bench_header_cycles,7.99
bettong_fec,bench_lane_gbps,9.95334
bettong_fec,cell_area_um2,20219.5
bettong_fec,core_area_um2,46376.1
bettong_fec,die_area_um2,48372.9
bettong_fec,excepted_endpoints,692
bettong_fec,exceptions,10
bettong_fec,hold_slack_ns,0.002738
bettong_fec,max_delays_ns,11
bettong_fec,period_ns,1
bettong_fec,power_mw,48.9076
bettong_fec,setup_slack_ns,0.003643
bettong_fec,synth_cells,115771
bettong_fec,timed_endpoints,83919
bettong_fec,wire_length_um,829732
bettong_fec_eco,bench_header_cycles,7.99
bettong_fec_eco,bench_lane_gbps,9.95334
bettong_fec_eco,cell_area_um2,20349.7
bettong_fec_eco,core_area_um2,46376.1
bettong_fec_eco,die_area_um2,48372.9
bettong_fec_eco,excepted_endpoints,692
bettong_fec_eco,exceptions,10
bettong_fec_eco,hold_slack_ns,0.002493
bettong_fec_eco,max_delays_ns,11
bettong_fec_eco,period_ns,1
bettong_fec_eco,power_mw,48.9753
bettong_fec_eco,setup_slack_ns,0.008591
bettong_fec_eco,synth_cells,115771
bettong_fec_eco,timed_endpoints,83919
bettong_fec_eco,wire_length_um,829821
