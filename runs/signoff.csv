name,figure,value
monoceros,bench_frame_cycles,14126
monoceros,bench_n256_formula_cycles,3584
monoceros,bench_n256_frame_cycles,4166
monoceros,bench_n256_partial_cycles,1058
monoceros,bench_n256_partial_formula_cycles,1024
monoceros,bench_turnaround_cycles,74
monoceros,cell_area_um2,16591.9
monoceros,core_area_um2,41972.7
monoceros,die_area_um2,44396.5
monoceros,die_aspect_ratio,5
monoceros,excepted_endpoints,22893
monoceros,exceptions,23
monoceros,hold_slack_ns,0.007999
monoceros,max_delays_ns,13.452
monoceros,period_ns,0.952
monoceros,power_mw,111.365
monoceros,setup_slack_ns,0.026763
monoceros,synth_cells,83980
monoceros,timed_endpoints,94606
monoceros,wire_length_um,743559
monoceros_1200,bench_frame_cycles,14126
monoceros_1200,bench_n256_formula_cycles,3584
monoceros_1200,bench_n256_frame_cycles,4166
monoceros_1200,bench_n256_partial_cycles,1058
monoceros_1200,bench_n256_partial_formula_cycles,1024
monoceros_1200,bench_turnaround_cycles,74
monoceros_1200,cell_area_um2,17036.1
monoceros_1200,core_area_um2,41972.7
monoceros_1200,die_area_um2,44396.5
monoceros_1200,die_aspect_ratio,5
monoceros_1200,excepted_endpoints,22893
monoceros_1200,exceptions,23
monoceros_1200,hold_slack_ns,0.009439
monoceros_1200,max_delays_ns,13.333
monoceros_1200,period_ns,0.833
monoceros_1200,power_mw,120.363
monoceros_1200,setup_slack_ns,0.017643
monoceros_1200,synth_cells,85522
monoceros_1200,timed_endpoints,94606
monoceros_1200,wire_length_um,745111
