name,figure,value
chest,bench_subband_cycles,640
chest,bench_symbol_cycles,34293
chest,cell_area_um2,5779.99
chest,core_area_um2,93288.7
chest,die_area_um2,93288.7
chest,excepted_endpoints,356
chest,exceptions,16
chest,hold_slack_ns,0.006681
chest,max_delays_ns,0.8138
chest,period_ns,0.8138
chest,power_mw,263.206
chest,setup_slack_ns,0.006093
chest,synth_cells,41266
chest,timed_endpoints,25866
chest,wire_length_um,312416
chest_partition,bench_subband_cycles,640
chest_partition,bench_symbol_cycles,34293
chest_partition,cell_area_um2,8202.9
chest_partition,core_area_um2,17934.6
chest_partition,die_area_um2,17934.6
chest_partition,excepted_endpoints,0
chest_partition,exceptions,4
chest_partition,hold_slack_ns,0.006034
chest_partition,period_ns,0.8138
chest_partition,power_mw,53.6683
chest_partition,setup_slack_ns,0.012162
chest_partition,synth_cells,65026
chest_partition,timed_endpoints,18572
chest_partition,wire_length_um,317764
