name,figure,value
srs_part,bench_mbist_cycles,5177
srs_part,bench_register_closed_ring_cycles,4
srs_part,bench_report_latency_cycles,111668
srs_part,bench_search_cycles,32144
srs_part,cell_area_um2,3849.6
srs_part,cell_leakage_mw,0.00643498
srs_part,cell_power_mw,6.04831
srs_part,core_area_um2,17262.7
srs_part,die_area_um2,17262.7
srs_part,excepted_endpoints,0
srs_part,exceptions,9
srs_part,hold_slack_ns,0.005967
srs_part,period_ns,0.9042
srs_part,power_mw,70.9445
srs_part,setup_slack_ns,0.0145
srs_part,synth_cells,22957
srs_part,timed_endpoints,26371
srs_part,wire_length_um,304518
srs_part_1228,bench_mbist_cycles,5177
srs_part_1228,bench_register_closed_ring_cycles,4
srs_part_1228,bench_report_latency_cycles,111669
srs_part_1228,bench_search_cycles,32145
srs_part_1228,cell_area_um2,3976.42
srs_part_1228,core_area_um2,17262.7
srs_part_1228,die_area_um2,17262.7
srs_part_1228,excepted_endpoints,0
srs_part_1228,exceptions,9
srs_part_1228,hold_slack_ns,0.005193
srs_part_1228,period_ns,0.8138
srs_part_1228,setup_slack_ns,0.019236
srs_part_1228,synth_cells,22957
srs_part_1228,timed_endpoints,26371
srs_part_1228,wire_length_um,299642
srs_top,bench_mbist_cycles,5177
srs_top,bench_register_closed_ring_cycles,4
srs_top,bench_report_latency_cycles,111668
srs_top,bench_search_cycles,32144
srs_top,cell_area_um2,4734.46
srs_top,cell_leakage_mw,0.00679708
srs_top,cell_power_mw,3.15134
srs_top,core_area_um2,83517
srs_top,die_area_um2,83517
srs_top,excepted_endpoints,1080
srs_top,exceptions,17
srs_top,hold_slack_ns,0.006842
srs_top,max_delays_ns,10.9042
srs_top,period_ns,0.9042
srs_top,power_mw,299.225
srs_top,setup_slack_ns,0.015691
srs_top,synth_cells,26621
srs_top,timed_endpoints,41633
srs_top,wire_length_um,318621
srs_top_1228,bench_mbist_cycles,5177
srs_top_1228,bench_register_closed_ring_cycles,4
srs_top_1228,bench_report_latency_cycles,111676
srs_top_1228,bench_search_cycles,32152
srs_top_1228,cell_area_um2,5132.79
srs_top_1228,core_area_um2,83517
srs_top_1228,die_area_um2,83517
srs_top_1228,excepted_endpoints,1086
srs_top_1228,exceptions,17
srs_top_1228,hold_slack_ns,0.008952
srs_top_1228,max_delays_ns,10.8138
srs_top_1228,period_ns,0.8138
srs_top_1228,setup_slack_ns,0.010952
srs_top_1228,synth_cells,29105
srs_top_1228,timed_endpoints,43913
srs_top_1228,wire_length_um,322177
srs_top_eco,bench_mbist_cycles,5177
srs_top_eco,bench_register_closed_ring_cycles,4
srs_top_eco,bench_report_latency_cycles,111668
srs_top_eco,bench_search_cycles,32144
srs_top_eco,cell_area_um2,4734.46
srs_top_eco,cell_leakage_mw,0.00679679
srs_top_eco,cell_power_mw,3.15449
srs_top_eco,core_area_um2,83517
srs_top_eco,die_area_um2,83517
srs_top_eco,excepted_endpoints,1086
srs_top_eco,exceptions,17
srs_top_eco,hold_slack_ns,0.006894
srs_top_eco,max_delays_ns,10.9042
srs_top_eco,period_ns,0.9042
srs_top_eco,power_mw,299.228
srs_top_eco,setup_slack_ns,0.015575
srs_top_eco,synth_cells,26789
srs_top_eco,timed_endpoints,41642
srs_top_eco,wire_length_um,319043
