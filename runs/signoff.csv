name,figure,value
lyddite_enc,bench_pixels_per_cycle,2
lyddite_enc,cell_area_um2,821491
lyddite_enc,core_area_um2,3.35625e+06
lyddite_enc,die_area_um2,3.41196e+06
lyddite_enc,excepted_endpoints,16148
lyddite_enc,exceptions,14
lyddite_enc,hold_slack_ns,0.130874
lyddite_enc,max_delays_ns,7
lyddite_enc,period_ns,7.142
lyddite_enc,power_mw,59.0821
lyddite_enc,setup_slack_ns,0.42428
lyddite_enc,synth_cells,32090
lyddite_enc,timed_endpoints,49658
lyddite_enc,wire_length_um,3.36015e+06
lyddite_enc_150,bench_pixels_per_cycle,2
lyddite_enc_150,cell_area_um2,825456
lyddite_enc_150,core_area_um2,3.35625e+06
lyddite_enc_150,die_area_um2,3.41196e+06
lyddite_enc_150,excepted_endpoints,16148
lyddite_enc_150,exceptions,14
lyddite_enc_150,hold_slack_ns,0.124797
lyddite_enc_150,max_delays_ns,13.666
lyddite_enc_150,period_ns,6.666
lyddite_enc_150,power_mw,63.8683
lyddite_enc_150,setup_slack_ns,0.326109
lyddite_enc_150,synth_cells,31534
lyddite_enc_150,timed_endpoints,49658
lyddite_enc_150,wire_length_um,3.35467e+06
lyddite_enc_eco,bench_pixels_per_cycle,2
lyddite_enc_eco,cell_area_um2,821491
lyddite_enc_eco,core_area_um2,3.35625e+06
lyddite_enc_eco,die_area_um2,3.41196e+06
lyddite_enc_eco,eco_cells,0
lyddite_enc_eco,excepted_endpoints,16148
lyddite_enc_eco,exceptions,14
lyddite_enc_eco,hold_slack_ns,0.130874
lyddite_enc_eco,max_delays_ns,7
lyddite_enc_eco,period_ns,7.142
lyddite_enc_eco,power_mw,59.0933
lyddite_enc_eco,setup_slack_ns,0.42428
lyddite_enc_eco,synth_cells,32064
lyddite_enc_eco,timed_endpoints,49658
lyddite_enc_eco,wire_length_um,3.36067e+06
