name,figure,value
occ_lane,bench_cycles,6692
occ_lane,bench_mbist_cycles,7073
occ_lane,bench_mpixels_per_s,109.24
occ_lane,cell_area_um2,672671
occ_lane,core_area_um2,1.74756e+06
occ_lane,die_area_um2,1.79234e+06
occ_lane,excepted_endpoints,0
occ_lane,exceptions,1
occ_lane,hold_slack_ns,0.063644
occ_lane,period_ns,8.695
occ_lane,power_mw,52.8943
occ_lane,setup_slack_ns,0.055177
occ_lane,synth_cells,27226
occ_lane,timed_endpoints,55185
occ_lane,wire_length_um,2.35474e+06
occ_top,bench_cycles,6724
occ_top,bench_mbist_cycles,7073
occ_top,bench_mpixels_per_s,109.24
occ_top,cell_area_um2,513423
occ_top,core_area_um2,9.67555e+06
occ_top,die_area_um2,9.7735e+06
occ_top,excepted_endpoints,1528
occ_top,exceptions,7
occ_top,hold_slack_ns,0.002914
occ_top,max_delays_ns,48.695
occ_top,multicycles,3
occ_top,period_ns,8.695
occ_top,power_mw,271.889
occ_top,setup_slack_ns,0.042598
occ_top,synth_cells,17290
occ_top,timed_endpoints,34081
occ_top,wire_length_um,4.10249e+06
