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
bank,power_mw,40.9653
bank,setup_slack_ns,0.023431
bank,synth_cells,10760
bank,timed_endpoints,26342
bank,wire_length_um,165101
bank_eco,bench_contributions_per_cycle,8
bank_eco,bench_keeper_rate,0.515
bank_eco,bench_keeper_spread_rate,0.601
bank_eco,bench_keeper_write_rate0,0.6
bank_eco,bench_keeper_write_rate1,0.6
bank_eco,bench_latency_cycles,15
bank_eco,bench_random_lane_rate,5.478
bank_eco,bench_steady_end_ns,23325
bank_eco,bench_steady_start_ns,13352.5
bank_eco,cell_area_um2,2691.47
bank_eco,core_area_um2,6304.86
bank_eco,die_area_um2,13949.2
bank_eco,excepted_endpoints,32
bank_eco,exceptions,3
bank_eco,hold_slack_ns,0.007871
bank_eco,multicycles,3
bank_eco,period_ns,0.943
bank_eco,power_mw,41.8106
bank_eco,setup_slack_ns,0.020278
bank_eco,synth_cells,10760
bank_eco,timed_endpoints,26342
bank_eco,wire_length_um,165101
bank_fast,bench_contributions_per_cycle,8
bank_fast,bench_keeper_rate,0.515
bank_fast,bench_keeper_spread_rate,0.601
bank_fast,bench_keeper_write_rate0,0.6
bank_fast,bench_keeper_write_rate1,0.6
bank_fast,bench_latency_cycles,15
bank_fast,bench_random_lane_rate,5.478
bank_fast,bench_steady_end_ns,23325
bank_fast,bench_steady_start_ns,13352.5
bank_fast,cell_area_um2,2705.8
bank_fast,core_area_um2,6304.86
bank_fast,die_area_um2,13949.2
bank_fast,excepted_endpoints,32
bank_fast,exceptions,3
bank_fast,hold_slack_ns,0.007882
bank_fast,multicycles,3
bank_fast,period_ns,0.909
bank_fast,power_mw,42.4231
bank_fast,setup_slack_ns,0.011159
bank_fast,synth_cells,10676
bank_fast,timed_endpoints,26382
bank_fast,wire_length_um,165277
router,bench_contributions_per_cycle,8
router,bench_keeper_rate,0.515
router,bench_keeper_spread_rate,0.601
router,bench_keeper_write_rate0,0.6
router,bench_keeper_write_rate1,0.6
router,bench_latency_cycles,15
router,bench_random_lane_rate,5.478
router,bench_steady_end_ns,23325
router,bench_steady_start_ns,13352.5
router,cell_area_um2,5665.83
router,core_area_um2,10459.8
router,die_area_um2,10459.8
router,excepted_endpoints,0
router,exceptions,1
router,hold_slack_ns,0.008365
router,period_ns,0.98
router,power_mw,10.8817
router,setup_slack_ns,0.021589
router,synth_cells,23150
router,timed_endpoints,45942
router,wire_length_um,336188
router_eco,bench_contributions_per_cycle,8
router_eco,bench_keeper_rate,0.515
router_eco,bench_keeper_spread_rate,0.601
router_eco,bench_keeper_write_rate0,0.6
router_eco,bench_keeper_write_rate1,0.6
router_eco,bench_latency_cycles,15
router_eco,bench_random_lane_rate,5.478
router_eco,bench_steady_end_ns,23325
router_eco,bench_steady_start_ns,13352.5
router_eco,cell_area_um2,5662.76
router_eco,core_area_um2,10459.8
router_eco,die_area_um2,10459.8
router_eco,excepted_endpoints,0
router_eco,exceptions,1
router_eco,hold_slack_ns,0.008769
router_eco,period_ns,0.943
router_eco,power_mw,11.253
router_eco,setup_slack_ns,0.015818
router_eco,synth_cells,23150
router_eco,timed_endpoints,45942
router_eco,wire_length_um,336188
router_fast,bench_contributions_per_cycle,8
router_fast,bench_keeper_rate,0.515
router_fast,bench_keeper_spread_rate,0.601
router_fast,bench_keeper_write_rate0,0.6
router_fast,bench_keeper_write_rate1,0.6
router_fast,bench_latency_cycles,15
router_fast,bench_random_lane_rate,5.478
router_fast,bench_steady_end_ns,23325
router_fast,bench_steady_start_ns,13352.5
router_fast,cell_area_um2,5605.37
router_fast,core_area_um2,10459.8
router_fast,die_area_um2,10459.8
router_fast,excepted_endpoints,0
router_fast,exceptions,1
router_fast,hold_slack_ns,0.007959
router_fast,period_ns,0.909
router_fast,power_mw,11.6235
router_fast,setup_slack_ns,0.016898
router_fast,synth_cells,23150
router_fast,timed_endpoints,45942
router_fast,wire_length_um,336131
top,bench_contributions_per_cycle,8
top,bench_keeper_rate,0.515
top,bench_keeper_spread_rate,0.601
top,bench_keeper_write_rate0,0.6
top,bench_keeper_write_rate1,0.6
top,bench_latency_cycles,15
top,bench_random_lane_rate,5.478
top,bench_steady_end_ns,23325
top,bench_steady_start_ns,13352.5
top,cell_area_um2,1445.83
top,core_area_um2,75813.7
top,die_area_um2,75813.7
top,excepted_endpoints,5627
top,exceptions,15
top,hold_slack_ns,0.011125
top,max_delays_ns,15.98
top,multicycles,3
top,period_ns,0.98
top,power_mw,176.574
top,setup_slack_ns,0.07678
top,synth_cells,4586
top,timed_endpoints,12069
top,wire_length_um,218433
top_eco,bench_contributions_per_cycle,8
top_eco,bench_keeper_rate,0.515
top_eco,bench_keeper_spread_rate,0.601
top_eco,bench_keeper_write_rate0,0.6
top_eco,bench_keeper_write_rate1,0.6
top_eco,bench_latency_cycles,15
top_eco,bench_random_lane_rate,5.478
top_eco,bench_steady_end_ns,23325
top_eco,bench_steady_start_ns,13352.5
top_eco,cell_area_um2,1445.83
top_eco,core_area_um2,75813.7
top_eco,die_area_um2,75813.7
top_eco,excepted_endpoints,5627
top_eco,exceptions,15
top_eco,hold_slack_ns,0.011125
top_eco,max_delays_ns,15.943
top_eco,multicycles,3
top_eco,period_ns,0.943
top_eco,power_mw,180.454
top_eco,setup_slack_ns,0.051806
top_eco,synth_cells,4586
top_eco,timed_endpoints,12069
top_eco,wire_length_um,218433
top_fast,bench_contributions_per_cycle,8
top_fast,bench_keeper_rate,0.515
top_fast,bench_keeper_spread_rate,0.601
top_fast,bench_keeper_write_rate0,0.6
top_fast,bench_keeper_write_rate1,0.6
top_fast,bench_latency_cycles,15
top_fast,bench_random_lane_rate,5.478
top_fast,bench_steady_end_ns,23325
top_fast,bench_steady_start_ns,13352.5
top_fast,cell_area_um2,1454.15
top_fast,core_area_um2,75813.7
top_fast,die_area_um2,75813.7
top_fast,excepted_endpoints,5627
top_fast,exceptions,15
top_fast,hold_slack_ns,0.011376
top_fast,max_delays_ns,15.909
top_fast,multicycles,3
top_fast,period_ns,0.909
top_fast,power_mw,183.316
top_fast,setup_slack_ns,0.030362
top_fast,synth_cells,4586
top_fast,timed_endpoints,12069
top_fast,wire_length_um,218581
