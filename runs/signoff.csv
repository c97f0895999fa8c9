name,figure,value
sundress_tpd,bench_pair_cycles,6281
sundress_tpd,bench_pair_latency_cycles,6291
sundress_tpd,bench_pair_latency_spread_cycles,0
sundress_tpd,cell_area_um2,667233
sundress_tpd,core_area_um2,2.86786e+06
sundress_tpd,die_area_um2,2.9439e+06
sundress_tpd,excepted_endpoints,154
sundress_tpd,exceptions,18
sundress_tpd,hold_slack_ns,0.037948
sundress_tpd,max_delays_ns,58.47
sundress_tpd,period_ns,8.47
sundress_tpd,power_mw,106.082
sundress_tpd,setup_slack_ns,0.141209
sundress_tpd,synth_cells,36601
sundress_tpd,timed_endpoints,20929
sundress_tpd,wire_length_um,2.98474e+06
sundress_tpd_compact,bench_pair_cycles,6281
sundress_tpd_compact,bench_pair_latency_cycles,6291
sundress_tpd_compact,bench_pair_latency_spread_cycles,0
sundress_tpd_compact,cell_area_um2,741895
sundress_tpd_compact,core_area_um2,2.77874e+06
sundress_tpd_compact,die_area_um2,2.85395e+06
sundress_tpd_compact,excepted_endpoints,348
sundress_tpd_compact,exceptions,18
sundress_tpd_compact,hold_slack_ns,0.020186
sundress_tpd_compact,max_delays_ns,58.47
sundress_tpd_compact,period_ns,8.47
sundress_tpd_compact,power_mw,92.209
sundress_tpd_compact,setup_slack_ns,0.248964
sundress_tpd_compact,synth_cells,36976
sundress_tpd_compact,timed_endpoints,25802
sundress_tpd_compact,wire_length_um,3.0832e+06
sundress_tpd_counter,bench_pair_cycles,6281
sundress_tpd_counter,bench_pair_latency_cycles,6291
sundress_tpd_counter,bench_pair_latency_spread_cycles,0
sundress_tpd_counter,cell_area_um2,744619
sundress_tpd_counter,core_area_um2,2.86786e+06
sundress_tpd_counter,die_area_um2,2.9439e+06
sundress_tpd_counter,excepted_endpoints,352
sundress_tpd_counter,exceptions,18
sundress_tpd_counter,hold_slack_ns,0.053023
sundress_tpd_counter,max_delays_ns,58.47
sundress_tpd_counter,period_ns,8.47
sundress_tpd_counter,power_mw,92.8686
sundress_tpd_counter,setup_slack_ns,0.2903
sundress_tpd_counter,synth_cells,38058
sundress_tpd_counter,timed_endpoints,25236
sundress_tpd_counter,wire_length_um,3.25374e+06
sundress_tpd_drop,bench_pair_cycles,6281
sundress_tpd_drop,bench_pair_latency_cycles,6291
sundress_tpd_drop,bench_pair_latency_spread_cycles,0
sundress_tpd_drop,cell_area_um2,738363
sundress_tpd_drop,core_area_um2,2.86786e+06
sundress_tpd_drop,die_area_um2,2.9439e+06
sundress_tpd_drop,excepted_endpoints,282
sundress_tpd_drop,exceptions,18
sundress_tpd_drop,hold_slack_ns,0.034749
sundress_tpd_drop,max_delays_ns,58.47
sundress_tpd_drop,period_ns,8.47
sundress_tpd_drop,power_mw,107.994
sundress_tpd_drop,setup_slack_ns,0.105151
sundress_tpd_drop,synth_cells,38334
sundress_tpd_drop,timed_endpoints,24497
sundress_tpd_drop,wire_length_um,3.21062e+06
sundress_tpd_fast,bench_pair_cycles,6281
sundress_tpd_fast,bench_pair_latency_cycles,6291
sundress_tpd_fast,bench_pair_latency_spread_cycles,0
sundress_tpd_fast,cell_area_um2,755008
sundress_tpd_fast,core_area_um2,2.86786e+06
sundress_tpd_fast,die_area_um2,2.9439e+06
sundress_tpd_fast,excepted_endpoints,282
sundress_tpd_fast,exceptions,18
sundress_tpd_fast,hold_slack_ns,0.079022
sundress_tpd_fast,max_delays_ns,58
sundress_tpd_fast,period_ns,8
sundress_tpd_fast,power_mw,115.531
sundress_tpd_fast,setup_slack_ns,0.124311
sundress_tpd_fast,synth_cells,37174
sundress_tpd_fast,timed_endpoints,24337
sundress_tpd_fast,wire_length_um,3.33217e+06
sundress_tpd_lowpower,bench_pair_cycles,6281
sundress_tpd_lowpower,bench_pair_latency_cycles,6291
sundress_tpd_lowpower,bench_pair_latency_spread_cycles,0
sundress_tpd_lowpower,cell_area_um2,735347
sundress_tpd_lowpower,core_area_um2,2.86786e+06
sundress_tpd_lowpower,die_area_um2,2.9439e+06
sundress_tpd_lowpower,excepted_endpoints,284
sundress_tpd_lowpower,exceptions,18
sundress_tpd_lowpower,hold_slack_ns,0.053119
sundress_tpd_lowpower,max_delays_ns,58.47
sundress_tpd_lowpower,period_ns,8.47
sundress_tpd_lowpower,power_mw,92.7682
sundress_tpd_lowpower,setup_slack_ns,0.419583
sundress_tpd_lowpower,synth_cells,37915
sundress_tpd_lowpower,timed_endpoints,24872
sundress_tpd_lowpower,wire_length_um,3.1764e+06
sundress_tpd_metal,bench_pair_cycles,6281
sundress_tpd_metal,bench_pair_latency_cycles,6291
sundress_tpd_metal,bench_pair_latency_spread_cycles,0
sundress_tpd_metal,cell_area_um2,738363
sundress_tpd_metal,core_area_um2,2.86786e+06
sundress_tpd_metal,die_area_um2,2.9439e+06
sundress_tpd_metal,excepted_endpoints,282
sundress_tpd_metal,exceptions,18
sundress_tpd_metal,hold_slack_ns,0.034728
sundress_tpd_metal,max_delays_ns,58.47
sundress_tpd_metal,period_ns,8.47
sundress_tpd_metal,power_mw,108.003
sundress_tpd_metal,setup_slack_ns,0.105623
sundress_tpd_metal,synth_cells,36659
sundress_tpd_metal,timed_endpoints,24497
sundress_tpd_metal,wire_length_um,3.21884e+06
sundress_tpd_square,bench_pair_cycles,6281
sundress_tpd_square,bench_pair_latency_cycles,6291
sundress_tpd_square,bench_pair_latency_spread_cycles,0
sundress_tpd_square,cell_area_um2,732321
sundress_tpd_square,core_area_um2,2.89116e+06
sundress_tpd_square,die_area_um2,2.96445e+06
sundress_tpd_square,excepted_endpoints,348
sundress_tpd_square,exceptions,18
sundress_tpd_square,hold_slack_ns,0.067302
sundress_tpd_square,max_delays_ns,58.47
sundress_tpd_square,period_ns,8.47
sundress_tpd_square,power_mw,90.9194
sundress_tpd_square,setup_slack_ns,0.513968
sundress_tpd_square,synth_cells,38058
sundress_tpd_square,timed_endpoints,25234
sundress_tpd_square,wire_length_um,2.70768e+06
