name,figure,value
altair_map,bench_pairs_per_64_cycles,48
altair_map,bench_workload_end_ns,13820
altair_map,bench_workload_start_ns,983
altair_map,cell_area_um2,5848.32
altair_map,core_area_um2,18321.8
altair_map,die_area_um2,18923.7
altair_map,excepted_endpoints,0
altair_map,exceptions,4
altair_map,hold_slack_ns,0.015282
altair_map,period_ns,1.25
altair_map,power_mw,81.5903
altair_map,setup_slack_ns,0.089027
altair_map,synth_cells,33487
altair_map,timed_endpoints,29721
altair_map,wire_length_um,243593
altair_map_1ghz,bench_pairs_per_64_cycles,48
altair_map_1ghz,bench_workload_end_ns,11056
altair_map_1ghz,bench_workload_start_ns,786
altair_map_1ghz,cell_area_um2,6015.2
altair_map_1ghz,core_area_um2,18321.8
altair_map_1ghz,die_area_um2,18923.7
altair_map_1ghz,excepted_endpoints,0
altair_map_1ghz,exceptions,4
altair_map_1ghz,hold_slack_ns,0.010576
altair_map_1ghz,period_ns,1
altair_map_1ghz,power_mw,98.0679
altair_map_1ghz,setup_slack_ns,0.08257
altair_map_1ghz,synth_cells,33615
altair_map_1ghz,timed_endpoints,29749
altair_map_1ghz,wire_length_um,249639
altair_map_8bit,bench_pairs_per_64_cycles,48
altair_map_8bit,bench_workload_end_ns,13820
altair_map_8bit,bench_workload_start_ns,983
altair_map_8bit,cell_area_um2,5047.95
altair_map_8bit,core_area_um2,13344.2
altair_map_8bit,die_area_um2,13858.6
altair_map_8bit,excepted_endpoints,0
altair_map_8bit,exceptions,4
altair_map_8bit,hold_slack_ns,0.01785
altair_map_8bit,period_ns,1.25
altair_map_8bit,power_mw,72.0464
altair_map_8bit,setup_slack_ns,0.22381
altair_map_8bit,synth_cells,29291
altair_map_8bit,timed_endpoints,25697
altair_map_8bit,wire_length_um,222110
altair_map_8bit,workload_power_mw,26.0464
altair_map_compact,bench_pairs_per_64_cycles,48
altair_map_compact,bench_workload_end_ns,13820
altair_map_compact,bench_workload_start_ns,983
altair_map_compact,cell_area_um2,5864.28
altair_map_compact,core_area_um2,14754.8
altair_map_compact,die_area_um2,15295.4
altair_map_compact,excepted_endpoints,0
altair_map_compact,exceptions,4
altair_map_compact,hold_slack_ns,0.017711
altair_map_compact,period_ns,1.25
altair_map_compact,power_mw,77.2316
altair_map_compact,setup_slack_ns,0.102857
altair_map_compact,synth_cells,33784
altair_map_compact,timed_endpoints,29805
altair_map_compact,wire_length_um,267159
altair_map_compact,workload_power_mw,27.2316
altair_map_eco,bench_pairs_per_64_cycles,48
altair_map_eco,bench_workload_end_ns,13820
altair_map_eco,bench_workload_start_ns,983
altair_map_eco,cell_area_um2,5854.58
altair_map_eco,core_area_um2,18321.8
altair_map_eco,die_area_um2,18923.7
altair_map_eco,excepted_endpoints,0
altair_map_eco,exceptions,4
altair_map_eco,hold_slack_ns,0.008264
altair_map_eco,period_ns,1.25
altair_map_eco,power_mw,81.6094
altair_map_eco,setup_slack_ns,0.089027
altair_map_eco,synth_cells,33677
altair_map_eco,timed_endpoints,29725
altair_map_eco,wire_length_um,248671
altair_map_lp,bench_pairs_per_64_cycles,48
altair_map_lp,bench_workload_end_ns,13820
altair_map_lp,bench_workload_start_ns,983
altair_map_lp,cell_area_um2,5842.99
altair_map_lp,core_area_um2,18321.8
altair_map_lp,die_area_um2,18923.7
altair_map_lp,excepted_endpoints,0
altair_map_lp,exceptions,4
altair_map_lp,hold_slack_ns,0.017475
altair_map_lp,period_ns,1.25
altair_map_lp,power_mw,77.0821
altair_map_lp,setup_slack_ns,0.117514
altair_map_lp,synth_cells,33784
altair_map_lp,timed_endpoints,29801
altair_map_lp,wire_length_um,246484
altair_map_lp,workload_power_mw,27.0821
altair_map_metal_eco,bench_pairs_per_64_cycles,48
altair_map_metal_eco,bench_workload_end_ns,13820
altair_map_metal_eco,bench_workload_start_ns,983
altair_map_metal_eco,cell_area_um2,5854.58
altair_map_metal_eco,core_area_um2,18321.8
altair_map_metal_eco,die_area_um2,18923.7
altair_map_metal_eco,excepted_endpoints,0
altair_map_metal_eco,exceptions,4
altair_map_metal_eco,hold_slack_ns,0.008264
altair_map_metal_eco,period_ns,1.25
altair_map_metal_eco,power_mw,81.6102
altair_map_metal_eco,setup_slack_ns,0.05868
altair_map_metal_eco,synth_cells,33653
altair_map_metal_eco,timed_endpoints,29729
altair_map_metal_eco,wire_length_um,248972
