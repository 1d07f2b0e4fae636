name,figure,value
desp_lane,bench_fft_cycles,5238
desp_lane,bench_frame_cycles,458347
desp_lane,bench_lane_pass_cycles,8192
desp_lane,bench_pass_cycles,8478
desp_lane,bench_symbol_latency_cycles,7
desp_lane,bench_writeback_cycles,6
desp_lane,bench_writeback_spread,0
desp_lane,cell_area_um2,328830
desp_lane,core_area_um2,491733
desp_lane,die_area_um2,507243
desp_lane,excepted_endpoints,0
desp_lane,exceptions,4
desp_lane,hold_slack_ns,0.145689
desp_lane,period_ns,9.52
desp_lane,power_mw,2.68883
desp_lane,setup_slack_ns,0.273716
desp_lane,synth_cells,20838
desp_lane,timed_endpoints,33484
desp_lane,wire_length_um,972608
markab_desp,bench_fft_cycles,5238
markab_desp,bench_frame_cycles,458347
markab_desp,bench_lane_pass_cycles,8192
markab_desp,bench_pass_cycles,8478
markab_desp,bench_symbol_latency_cycles,7
markab_desp,bench_writeback_cycles,6
markab_desp,bench_writeback_spread,0
markab_desp,cell_area_um2,404270
markab_desp,core_area_um2,1.08259e+07
markab_desp,die_area_um2,1.11105e+07
markab_desp,excepted_endpoints,584
markab_desp,exceptions,12
markab_desp,hold_slack_ns,0.128217
markab_desp,max_delays_ns,9.52
markab_desp,period_ns,9.52
markab_desp,power_mw,196.945
markab_desp,setup_slack_ns,0.34441
markab_desp,synth_cells,22336
markab_desp,timed_endpoints,32949
markab_desp,wire_length_um,4.18281e+06
