name,figure,value
bank,bench_contributions_per_cycle,8
bank,bench_keeper_rate,0.515
bank,bench_keeper_spread_rate,0.601
bank,bench_keeper_write_rate0,0.6
bank,bench_keeper_write_rate1,0.6
bank,bench_latency_cycles,15
bank,bench_random_lane_rate,5.478
bank,bench_steady_end_ns,23325
bank,bench_steady_start_ns,13352.5
bank,cell_area_um2,2692.07
bank,core_area_um2,6304.86
bank,die_area_um2,13949.2
bank,excepted_endpoints,32
bank,exceptions,3
bank,hold_slack_ns,0.00735
bank,multicycles,3
bank,period_ns,0.98
bank,power_mw,84.337
bank,setup_slack_ns,0.023431
bank,synth_cells,10760
bank,timed_endpoints,26342
bank,wire_length_um,161097
