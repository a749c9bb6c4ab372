name,figure,value
front_end,bench_id_latency_cycles,9
front_end,bench_many_lines_latency_cycles,9
front_end,bench_pass1_updates_per_cycle,8
front_end,bench_pass2_updates_per_cycle,8
front_end,bench_screen_updates_per_cycle,2.69
front_end,bench_updates_per_cycle,8
front_end,cell_area_um2,478.414
front_end,core_area_um2,1467.8
front_end,die_area_um2,1680.32
front_end,excepted_endpoints,0
front_end,exceptions,1
front_end,hold_slack_ns,0.008116
front_end,period_ns,0.938
front_end,setup_slack_ns,0.054118
front_end,synth_cells,2208
front_end,timed_endpoints,5156
front_end,wire_length_um,18785.1
