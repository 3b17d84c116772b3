name,figure,value
das_partition,bench_flag_latency_cycles,13
das_partition,bench_positions_per_cycle,6
das_partition,cell_area_um2,8988.26
das_partition,core_area_um2,26969.2
das_partition,die_area_um2,26969.2
das_partition,excepted_endpoints,0
das_partition,exceptions,4
das_partition,hold_slack_ns,0.006731
das_partition,period_ns,0.709
das_partition,power_mw,69.4798
das_partition,setup_slack_ns,0.01523
das_partition,synth_cells,54093
das_partition,timed_endpoints,42230
das_partition,wire_length_um,370421
hebden_das,bench_flag_latency_cycles,13
hebden_das,bench_positions_per_cycle,6
hebden_das,cell_area_um2,8496.01
hebden_das,core_area_um2,189478
hebden_das,die_area_um2,190220
hebden_das,excepted_endpoints,1358
hebden_das,exceptions,12
hebden_das,hold_slack_ns,0.003694
hebden_das,max_delays_ns,10.709
hebden_das,period_ns,0.709
hebden_das,power_mw,442.903
hebden_das,setup_slack_ns,0.003365
hebden_das,synth_cells,30858
hebden_das,timed_endpoints,56853
hebden_das,wire_length_um,644446
