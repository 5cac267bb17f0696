name,figure,value
neq_lane,bench_latency_cycles,12
neq_lane,bench_symbols_per_cycle,48
neq_lane,cell_area_um2,5696.35
neq_lane,core_area_um2,13796.6
neq_lane,die_area_um2,14317.3
neq_lane,excepted_endpoints,0
neq_lane,exceptions,4
neq_lane,hold_slack_ns,0.000629
neq_lane,period_ns,0.9645
neq_lane,power_mw,37.0316
neq_lane,setup_slack_ns,0.002572
neq_lane,synth_cells,48980
neq_lane,timed_endpoints,13966
neq_lane,wire_length_um,285728
neq_top,bench_latency_cycles,12
neq_top,bench_symbols_per_cycle,48
neq_top,cell_area_um2,1781.27
neq_top,core_area_um2,20867
neq_top,die_area_um2,155568
neq_top,excepted_endpoints,4569
neq_top,exceptions,13
neq_top,hold_slack_ns,0.009911
neq_top,max_delays_ns,13.4645
neq_top,period_ns,0.9645
neq_top,power_mw,308.743
neq_top,setup_slack_ns,0.011759
neq_top,synth_cells,8103
neq_top,throughput_gbps,99.5334
neq_top,timed_endpoints,13632
neq_top,wire_length_um,411134
