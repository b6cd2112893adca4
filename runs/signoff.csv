name,figure,value
monoceros,bench_frame_cycles,14126
monoceros,bench_n256_formula_cycles,3584
monoceros,bench_n256_frame_cycles,4169
monoceros,bench_turnaround_cycles,74
monoceros,cell_area_um2,17290.2
monoceros,core_area_um2,42056.9
monoceros,die_area_um2,44451.3
monoceros,excepted_endpoints,22891
monoceros,exceptions,23
monoceros,hold_slack_ns,0.00819
monoceros,max_delays_ns,13.452
monoceros,period_ns,0.952
monoceros,power_mw,112.558
monoceros,setup_slack_ns,0.029945
monoceros,synth_cells,83993
monoceros,timed_endpoints,94598
monoceros,wire_length_um,764615
