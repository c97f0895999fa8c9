name,figure,value
sundress_tpd,bench_pair_cycles,6281
sundress_tpd,bench_pair_latency_cycles,6291
sundress_tpd,bench_pair_latency_spread_cycles,0
sundress_tpd,cell_area_um2,656568
sundress_tpd,core_area_um2,2.86786e+06
sundress_tpd,die_area_um2,2.9439e+06
sundress_tpd,excepted_endpoints,154
sundress_tpd,exceptions,18
sundress_tpd,hold_slack_ns,0.039725
sundress_tpd,max_delays_ns,58.47
sundress_tpd,period_ns,8.47
sundress_tpd,power_mw,105.302
sundress_tpd,setup_slack_ns,0.291029
sundress_tpd,synth_cells,36601
sundress_tpd,timed_endpoints,20929
sundress_tpd,wire_length_um,2.96244e+06
