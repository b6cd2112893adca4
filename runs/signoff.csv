name,figure,value
monoceros,bench_frame_cycles,14126
monoceros,bench_n256_formula_cycles,3584
monoceros,bench_n256_frame_cycles,4166
monoceros,bench_n256_partial_cycles,1058
monoceros,bench_n256_partial_formula_cycles,1024
monoceros,bench_turnaround_cycles,74
monoceros,cell_area_um2,16646.6
monoceros,core_area_um2,41972.7
monoceros,die_area_um2,44396.5
monoceros,die_aspect_ratio,5
monoceros,excepted_endpoints,28617
monoceros,exceptions,23
monoceros,hold_slack_ns,0.010877
monoceros,max_delays_ns,13.452
monoceros,period_ns,0.952
monoceros,power_mw,111.667
monoceros,setup_slack_ns,0.028294
monoceros,synth_cells,84905
monoceros,timed_endpoints,94604
monoceros,wire_length_um,747676
monoceros_1200,bench_frame_cycles,14126
monoceros_1200,bench_n256_formula_cycles,3584
monoceros_1200,bench_n256_frame_cycles,4166
monoceros_1200,bench_n256_partial_cycles,1058
monoceros_1200,bench_n256_partial_formula_cycles,1024
monoceros_1200,bench_turnaround_cycles,74
monoceros_1200,cell_area_um2,17139.3
monoceros_1200,core_area_um2,41972.7
monoceros_1200,die_area_um2,44396.5
monoceros_1200,die_aspect_ratio,5
monoceros_1200,excepted_endpoints,28615
monoceros_1200,exceptions,23
monoceros_1200,hold_slack_ns,0.004399
monoceros_1200,max_delays_ns,13.333
monoceros_1200,period_ns,0.833
monoceros_1200,power_mw,121.658
monoceros_1200,setup_slack_ns,0.014021
monoceros_1200,synth_cells,86995
monoceros_1200,timed_endpoints,94600
monoceros_1200,wire_length_um,765747
