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
markab_desp,power_mw,196.233
markab_desp,setup_slack_ns,0.30701
markab_desp,synth_cells,22331
markab_desp,timed_endpoints,32951
markab_desp,wire_length_um,4.17828e+06
markab_desp_eco,all_levels_cells,84776
markab_desp_eco,bench_fft_cycles,5238
markab_desp_eco,bench_frame_cycles,458347
markab_desp_eco,bench_lane_pass_cycles,8192
markab_desp_eco,bench_max_fft_cycles,5238
markab_desp_eco,bench_max_frame_cycles,458347
markab_desp_eco,bench_max_lane_pass_cycles,8192
markab_desp_eco,bench_max_pass_cycles,8478
markab_desp_eco,bench_max_symbol_latency_cycles,7
markab_desp_eco,bench_max_writeback_cycles,6
markab_desp_eco,bench_max_writeback_spread,0
markab_desp_eco,bench_min_fft_cycles,5238
markab_desp_eco,bench_min_frame_cycles,458347
markab_desp_eco,bench_min_lane_pass_cycles,8192
markab_desp_eco,bench_min_pass_cycles,8471
markab_desp_eco,bench_min_symbol_latency_cycles,7
markab_desp_eco,bench_min_writeback_cycles,6
markab_desp_eco,bench_min_writeback_spread,0
markab_desp_eco,bench_pass_cycles,8478
markab_desp_eco,bench_symbol_latency_cycles,7
markab_desp_eco,bench_writeback_cycles,6
markab_desp_eco,bench_writeback_spread,0
markab_desp_eco,branches_percent,97.5188
markab_desp_eco,cell_area_um2,408771
markab_desp_eco,cells_added,437
markab_desp_eco,cells_moved,32
markab_desp_eco,cells_removed,16
markab_desp_eco,cells_resized,307
markab_desp_eco,clock_arrival_core_clk_func_ff_n40C_1v95_ns,1.70853
markab_desp_eco,clock_arrival_core_clk_func_ss_100C_1v60_ns,4.64478
markab_desp_eco,clock_arrival_core_clk_func_tt_025C_1v80_ns,2.57519
markab_desp_eco,clock_arrival_core_clk_shift_ff_n40C_1v95_ns,1.70853
markab_desp_eco,clock_arrival_core_clk_shift_ss_100C_1v60_ns,4.64478
markab_desp_eco,clock_arrival_core_clk_shift_tt_025C_1v80_ns,2.57519
markab_desp_eco,clock_arrival_hclk_func_ff_n40C_1v95_ns,0.439012
markab_desp_eco,clock_arrival_hclk_func_ss_100C_1v60_ns,1.1796
markab_desp_eco,clock_arrival_hclk_func_tt_025C_1v80_ns,0.659736
markab_desp_eco,clock_arrival_hclk_shift_ff_n40C_1v95_ns,0.439012
markab_desp_eco,clock_arrival_hclk_shift_ss_100C_1v60_ns,1.1796
markab_desp_eco,clock_arrival_hclk_shift_tt_025C_1v80_ns,0.659736
markab_desp_eco,clock_latency_ns,4.64478
markab_desp_eco,clock_power_mw,15.9315
markab_desp_eco,clock_skew_ns,0.971334
markab_desp_eco,clock_slew_ps,143.778
markab_desp_eco,combinational_power_mw,11.7095
markab_desp_eco,control_mutants_percent,90
markab_desp_eco,core_area_um2,1.08259e+07
markab_desp_eco,core_height_um,2328.32
markab_desp_eco,core_width_um,4649.68
markab_desp_eco,crossings,148
markab_desp_eco,die_area_um2,1.11105e+07
markab_desp_eco,die_height_um,2369.12
markab_desp_eco,die_width_um,4689.7
markab_desp_eco,drc_violations,0
markab_desp_eco,excepted_endpoints,584
markab_desp_eco,exceptions,12
markab_desp_eco,hold_slack_func_ff_n40C_1v95_ns,0.11886
markab_desp_eco,hold_slack_func_ss_100C_1v60_ns,0.433315
markab_desp_eco,hold_slack_func_tt_025C_1v80_ns,0.223731
markab_desp_eco,hold_slack_ns,0.11886
markab_desp_eco,hold_slack_shift_ff_n40C_1v95_ns,0.11886
markab_desp_eco,hold_slack_shift_ss_100C_1v60_ns,0.433315
markab_desp_eco,hold_slack_shift_tt_025C_1v80_ns,0.223731
markab_desp_eco,internal_power_mw,108.005
markab_desp_eco,ir_drop_mv,12.471
markab_desp_eco,ir_drop_pct,0.692833
markab_desp_eco,leakage_power_mw,0.257851
markab_desp_eco,lines_percent,98.3124
markab_desp_eco,logic_cells,22313
markab_desp_eco,macro_area_um2,5.69598e+06
markab_desp_eco,macro_power_mw,150.538
markab_desp_eco,max_delays_ns,9.52
markab_desp_eco,mutants_percent,86.6667
markab_desp_eco,nets_rerouted,1860
markab_desp_eco,pad_power_mw,0
markab_desp_eco,period_core_clk_ns,9.52
markab_desp_eco,period_hclk_ns,20
markab_desp_eco,period_ns,9.52
markab_desp_eco,placed_cells,38722
markab_desp_eco,port_skew_ns,0.302976
markab_desp_eco,power_mw,198.211
markab_desp_eco,registers,6497
markab_desp_eco,router_violations,0
markab_desp_eco,rtl_simulation_s,28.096
markab_desp_eco,sequential_power_mw,20.032
markab_desp_eco,setup_slack_func_ff_n40C_1v95_ns,3.09986
markab_desp_eco,setup_slack_func_ss_100C_1v60_ns,0.132137
markab_desp_eco,setup_slack_func_tt_025C_1v80_ns,2.50216
markab_desp_eco,setup_slack_ns,0.132137
markab_desp_eco,setup_slack_shift_ff_n40C_1v95_ns,8.56705
markab_desp_eco,setup_slack_shift_ss_100C_1v60_ns,6.55464
markab_desp_eco,setup_slack_shift_tt_025C_1v80_ns,7.98422
markab_desp_eco,switching_power_mw,21.8299
markab_desp_eco,synth_cells,22331
markab_desp_eco,timed_endpoints,32967
markab_desp_eco,utilisation_pct,57.1105
markab_desp_eco,vias,349984
markab_desp_eco,wire_capacitance_ff_n40C_1v95_pf,705.476
markab_desp_eco,wire_capacitance_ss_100C_1v60_pf,842.41
markab_desp_eco,wire_capacitance_tt_025C_1v80_pf,782.122
markab_desp_eco,wire_length_li1_um,0
markab_desp_eco,wire_length_met1_um,1.45177e+06
markab_desp_eco,wire_length_met2_um,1.20874e+06
markab_desp_eco,wire_length_met3_um,926999
markab_desp_eco,wire_length_met4_um,620374
markab_desp_eco,wire_length_met5_um,0
markab_desp_eco,wire_length_um,4.20789e+06
markab_desp_eco,workload_energy_nj,865004
markab_desp_eco,workload_ns,4.36405e+06
