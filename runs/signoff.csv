name,figure,value
desp_lane,bench_fft_cycles,5238
desp_lane,bench_frame_cycles,458347
desp_lane,bench_lane_pass_cycles,8192
desp_lane,bench_pass_cycles,8478
desp_lane,bench_symbol_latency_cycles,7
desp_lane,bench_writeback_cycles,6
desp_lane,bench_writeback_spread,0
desp_lane,cell_area_um2,327916
desp_lane,core_area_um2,491733
desp_lane,die_area_um2,507243
desp_lane,excepted_endpoints,0
desp_lane,exceptions,4
desp_lane,hold_slack_ns,0.153056
desp_lane,period_ns,9.52
desp_lane,power_mw,2.66299
desp_lane,setup_slack_ns,0.321912
desp_lane,synth_cells,20826
desp_lane,timed_endpoints,33490
desp_lane,wire_length_um,984162
desp_lane_115,bench_fft_cycles,5247
desp_lane_115,bench_frame_cycles,459370
desp_lane_115,bench_lane_pass_cycles,8192
desp_lane_115,bench_pass_cycles,8478
desp_lane_115,bench_symbol_latency_cycles,7
desp_lane_115,bench_writeback_cycles,6
desp_lane_115,bench_writeback_spread,0
desp_lane_115,cell_area_um2,336408
desp_lane_115,core_area_um2,491733
desp_lane_115,die_area_um2,507243
desp_lane_115,excepted_endpoints,0
desp_lane_115,exceptions,4
desp_lane_115,hold_slack_ns,0.141815
desp_lane_115,period_ns,8.7
desp_lane_115,power_mw,2.87363
desp_lane_115,setup_slack_ns,0.206079
desp_lane_115,synth_cells,22062
desp_lane_115,timed_endpoints,33490
desp_lane_115,wire_length_um,986051
desp_lane_115_revc,bench_fft_cycles,5247
desp_lane_115_revc,bench_frame_cycles,459370
desp_lane_115_revc,bench_lane_pass_cycles,8192
desp_lane_115_revc,bench_pass_cycles,8478
desp_lane_115_revc,bench_symbol_latency_cycles,7
desp_lane_115_revc,bench_writeback_cycles,6
desp_lane_115_revc,bench_writeback_spread,0
desp_lane_115_revc,cell_area_um2,342163
desp_lane_115_revc,core_area_um2,491733
desp_lane_115_revc,die_area_um2,507243
desp_lane_115_revc,excepted_endpoints,0
desp_lane_115_revc,exceptions,4
desp_lane_115_revc,hold_slack_ns,0.140239
desp_lane_115_revc,period_ns,8.7
desp_lane_115_revc,power_mw,2.90797
desp_lane_115_revc,setup_slack_ns,0.195193
desp_lane_115_revc,synth_cells,22062
desp_lane_115_revc,timed_endpoints,33490
desp_lane_115_revc,wire_length_um,992387
desp_lane_eco,bench_fft_cycles,5238
desp_lane_eco,bench_frame_cycles,458347
desp_lane_eco,bench_lane_pass_cycles,8192
desp_lane_eco,bench_pass_cycles,8478
desp_lane_eco,bench_symbol_latency_cycles,7
desp_lane_eco,bench_writeback_cycles,6
desp_lane_eco,bench_writeback_spread,0
desp_lane_eco,cell_area_um2,328025
desp_lane_eco,core_area_um2,491733
desp_lane_eco,die_area_um2,507243
desp_lane_eco,excepted_endpoints,0
desp_lane_eco,exceptions,4
desp_lane_eco,hold_slack_ns,0.161986
desp_lane_eco,period_ns,9.52
desp_lane_eco,power_mw,2.69403
desp_lane_eco,setup_slack_ns,0.195064
desp_lane_eco,synth_cells,20826
desp_lane_eco,timed_endpoints,33490
desp_lane_eco,wire_length_um,988619
desp_lane_revc,bench_fft_cycles,5238
desp_lane_revc,bench_frame_cycles,458347
desp_lane_revc,bench_lane_pass_cycles,8192
desp_lane_revc,bench_pass_cycles,8478
desp_lane_revc,bench_symbol_latency_cycles,7
desp_lane_revc,bench_writeback_cycles,6
desp_lane_revc,bench_writeback_spread,0
desp_lane_revc,cell_area_um2,333405
desp_lane_revc,core_area_um2,491733
desp_lane_revc,die_area_um2,507243
desp_lane_revc,excepted_endpoints,0
desp_lane_revc,exceptions,4
desp_lane_revc,hold_slack_ns,0.165533
desp_lane_revc,period_ns,9.52
desp_lane_revc,power_mw,2.72355
desp_lane_revc,setup_slack_ns,0.20192
desp_lane_revc,synth_cells,20826
desp_lane_revc,timed_endpoints,33490
desp_lane_revc,wire_length_um,993916
markab_desp,bench_fft_cycles,5238
markab_desp,bench_frame_cycles,458347
markab_desp,bench_lane_pass_cycles,8192
markab_desp,bench_pass_cycles,8478
markab_desp,bench_symbol_latency_cycles,7
markab_desp,bench_writeback_cycles,6
markab_desp,bench_writeback_spread,0
markab_desp,cell_area_um2,405439
markab_desp,core_area_um2,1.08259e+07
markab_desp,die_area_um2,1.11105e+07
markab_desp,excepted_endpoints,584
markab_desp,exceptions,12
markab_desp,hold_slack_ns,0.128424
markab_desp,max_delays_ns,9.52
markab_desp,period_ns,9.52
markab_desp,power_mw,113.84
markab_desp,setup_slack_ns,0.30701
markab_desp,synth_cells,22331
markab_desp,timed_endpoints,32951
markab_desp,wire_length_um,4.17828e+06
markab_desp_115,bench_fft_cycles,5247
markab_desp_115,bench_frame_cycles,459370
markab_desp_115,bench_lane_pass_cycles,8192
markab_desp_115,bench_pass_cycles,8478
markab_desp_115,bench_symbol_latency_cycles,7
markab_desp_115,bench_writeback_cycles,6
markab_desp_115,bench_writeback_spread,0
markab_desp_115,cell_area_um2,422526
markab_desp_115,core_area_um2,1.08259e+07
markab_desp_115,die_area_um2,1.11105e+07
markab_desp_115,excepted_endpoints,584
markab_desp_115,exceptions,12
markab_desp_115,hold_slack_ns,0.135538
markab_desp_115,max_delays_ns,8.7
markab_desp_115,period_ns,8.7
markab_desp_115,power_mw,123.729
markab_desp_115,setup_slack_ns,0.198772
markab_desp_115,synth_cells,23632
markab_desp_115,timed_endpoints,34039
markab_desp_115,wire_length_um,4.13357e+06
markab_desp_115_revb,bench_fft_cycles,5247
markab_desp_115_revb,bench_frame_cycles,459370
markab_desp_115_revb,bench_lane_pass_cycles,8192
markab_desp_115_revb,bench_pass_cycles,8478
markab_desp_115_revb,bench_symbol_latency_cycles,7
markab_desp_115_revb,bench_writeback_cycles,6
markab_desp_115_revb,bench_writeback_spread,0
markab_desp_115_revb,cell_area_um2,422724
markab_desp_115_revb,core_area_um2,1.08259e+07
markab_desp_115_revb,die_area_um2,1.11105e+07
markab_desp_115_revb,excepted_endpoints,584
markab_desp_115_revb,exceptions,12
markab_desp_115_revb,hold_slack_ns,0.135725
markab_desp_115_revb,max_delays_ns,8.7
markab_desp_115_revb,period_ns,8.7
markab_desp_115_revb,power_mw,123.736
markab_desp_115_revb,setup_slack_ns,0.198379
markab_desp_115_revb,synth_cells,23696
markab_desp_115_revb,timed_endpoints,34047
markab_desp_115_revb,wire_length_um,4.13555e+06
markab_desp_115_revd,bench_fft_cycles,5247
markab_desp_115_revd,bench_frame_cycles,459370
markab_desp_115_revd,bench_lane_pass_cycles,8192
markab_desp_115_revd,bench_pass_cycles,8478
markab_desp_115_revd,bench_symbol_latency_cycles,7
markab_desp_115_revd,bench_writeback_cycles,6
markab_desp_115_revd,bench_writeback_spread,0
markab_desp_115_revd,cell_area_um2,424639
markab_desp_115_revd,core_area_um2,1.08259e+07
markab_desp_115_revd,die_area_um2,1.11105e+07
markab_desp_115_revd,excepted_endpoints,584
markab_desp_115_revd,exceptions,12
markab_desp_115_revd,hold_slack_ns,0.136039
markab_desp_115_revd,max_delays_ns,8.7
markab_desp_115_revd,period_ns,8.7
markab_desp_115_revd,power_mw,123.778
markab_desp_115_revd,setup_slack_ns,0.049361
markab_desp_115_revd,synth_cells,23618
markab_desp_115_revd,timed_endpoints,34043
markab_desp_115_revd,wire_length_um,4.17402e+06
markab_desp_eco,bench_fft_cycles,5238
markab_desp_eco,bench_frame_cycles,458347
markab_desp_eco,bench_lane_pass_cycles,8192
markab_desp_eco,bench_pass_cycles,8478
markab_desp_eco,bench_symbol_latency_cycles,7
markab_desp_eco,bench_writeback_cycles,6
markab_desp_eco,bench_writeback_spread,0
markab_desp_eco,cell_area_um2,404513
markab_desp_eco,core_area_um2,1.08259e+07
markab_desp_eco,die_area_um2,1.11105e+07
markab_desp_eco,excepted_endpoints,584
markab_desp_eco,exceptions,12
markab_desp_eco,hold_slack_ns,0.112814
markab_desp_eco,max_delays_ns,9.52
markab_desp_eco,period_ns,9.52
markab_desp_eco,power_mw,115.582
markab_desp_eco,setup_slack_ns,0.244892
markab_desp_eco,synth_cells,22331
markab_desp_eco,timed_endpoints,32951
markab_desp_eco,wire_length_um,4.18425e+06
markab_desp_revb,bench_fft_cycles,5238
markab_desp_revb,bench_frame_cycles,458347
markab_desp_revb,bench_lane_pass_cycles,8192
markab_desp_revb,bench_pass_cycles,8478
markab_desp_revb,bench_symbol_latency_cycles,7
markab_desp_revb,bench_writeback_cycles,6
markab_desp_revb,bench_writeback_spread,0
markab_desp_revb,cell_area_um2,404699
markab_desp_revb,core_area_um2,1.08259e+07
markab_desp_revb,die_area_um2,1.11105e+07
markab_desp_revb,excepted_endpoints,584
markab_desp_revb,exceptions,12
markab_desp_revb,hold_slack_ns,0.113467
markab_desp_revb,max_delays_ns,9.52
markab_desp_revb,period_ns,9.52
markab_desp_revb,power_mw,115.59
markab_desp_revb,setup_slack_ns,0.244892
markab_desp_revb,synth_cells,22808
markab_desp_revb,timed_endpoints,32959
markab_desp_revb,wire_length_um,4.18619e+06
markab_desp_revd,bench_fft_cycles,5238
markab_desp_revd,bench_frame_cycles,458347
markab_desp_revd,bench_lane_pass_cycles,8192
markab_desp_revd,bench_pass_cycles,8478
markab_desp_revd,bench_symbol_latency_cycles,7
markab_desp_revd,bench_writeback_cycles,6
markab_desp_revd,bench_writeback_spread,0
markab_desp_revd,cell_area_um2,406327
markab_desp_revd,core_area_um2,1.08259e+07
markab_desp_revd,die_area_um2,1.11105e+07
markab_desp_revd,excepted_endpoints,584
markab_desp_revd,exceptions,12
markab_desp_revd,hold_slack_ns,0.113315
markab_desp_revd,max_delays_ns,9.52
markab_desp_revd,period_ns,9.52
markab_desp_revd,power_mw,115.544
markab_desp_revd,setup_slack_ns,0.237267
markab_desp_revd,synth_cells,22501
markab_desp_revd,timed_endpoints,32955
markab_desp_revd,wire_length_um,4.22416e+06
