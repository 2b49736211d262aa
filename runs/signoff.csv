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
occ_lane,timed_endpoints,49512
occ_lane,wire_length_um,2.35474e+06
