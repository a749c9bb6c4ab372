name,figure,value
bin_slice,bench_id_latency_cycles,9
bin_slice,bench_many_lines_latency_cycles,9
bin_slice,bench_pass1_updates_per_cycle,8
bin_slice,bench_pass2_updates_per_cycle,8
bin_slice,bench_screen_updates_per_cycle,2.69
bin_slice,bench_updates_per_cycle,8
bin_slice,cell_area_um2,3656.4
bin_slice,core_area_um2,8752.08
bin_slice,die_area_um2,9160.91
bin_slice,excepted_endpoints,0
bin_slice,exceptions,1
bin_slice,hold_slack_ns,0.009849
bin_slice,period_ns,0.938
bin_slice,power_mw,61.0883
bin_slice,setup_slack_ns,0.033895
bin_slice,synth_cells,15852
bin_slice,timed_endpoints,32700
bin_slice,wire_length_um,131166
bin_slice_1200,bench_id_latency_cycles,9
bin_slice_1200,bench_many_lines_latency_cycles,9
bin_slice_1200,bench_pass1_updates_per_cycle,8
bin_slice_1200,bench_pass2_updates_per_cycle,8
bin_slice_1200,bench_screen_updates_per_cycle,2.69
bin_slice_1200,bench_updates_per_cycle,8
bin_slice_1200,cell_area_um2,3640.23
bin_slice_1200,core_area_um2,8752.08
bin_slice_1200,die_area_um2,9160.91
bin_slice_1200,excepted_endpoints,0
bin_slice_1200,exceptions,1
bin_slice_1200,hold_slack_ns,0.009679
bin_slice_1200,period_ns,0.833
bin_slice_1200,power_mw,65.562
bin_slice_1200,setup_slack_ns,0.018464
bin_slice_1200,synth_cells,15779
bin_slice_1200,timed_endpoints,32766
bin_slice_1200,wire_length_um,133233
front_end,bench_id_latency_cycles,9
front_end,bench_many_lines_latency_cycles,9
front_end,bench_pass1_updates_per_cycle,8
front_end,bench_pass2_updates_per_cycle,8
front_end,bench_screen_updates_per_cycle,2.69
front_end,bench_updates_per_cycle,8
front_end,cell_area_um2,473.063
front_end,core_area_um2,1467.8
front_end,die_area_um2,1680.32
front_end,excepted_endpoints,0
front_end,exceptions,1
front_end,hold_slack_ns,0.01001
front_end,period_ns,0.938
front_end,power_mw,19.9756
front_end,setup_slack_ns,0.050888
front_end,synth_cells,2208
front_end,timed_endpoints,5156
front_end,wire_length_um,18833.2
front_end_1200,bench_id_latency_cycles,9
front_end_1200,bench_many_lines_latency_cycles,9
front_end_1200,bench_pass1_updates_per_cycle,8
front_end_1200,bench_pass2_updates_per_cycle,8
front_end_1200,bench_screen_updates_per_cycle,2.69
front_end_1200,bench_updates_per_cycle,8
front_end_1200,cell_area_um2,477.962
front_end_1200,core_area_um2,1467.8
front_end_1200,die_area_um2,1680.32
front_end_1200,excepted_endpoints,0
front_end_1200,exceptions,1
front_end_1200,hold_slack_ns,0.010211
front_end_1200,period_ns,0.833
front_end_1200,power_mw,21.6049
front_end_1200,setup_slack_ns,0.041171
front_end_1200,synth_cells,2201
front_end_1200,timed_endpoints,5165
front_end_1200,wire_length_um,18211.6
uelzen_bin,bench_id_latency_cycles,9
uelzen_bin,bench_many_lines_latency_cycles,9
uelzen_bin,bench_pass1_updates_per_cycle,8
uelzen_bin,bench_pass2_updates_per_cycle,8
uelzen_bin,bench_screen_updates_per_cycle,2.69
uelzen_bin,bench_updates_per_cycle,8
uelzen_bin,cell_area_um2,3754.58
uelzen_bin,core_area_um2,57274.9
uelzen_bin,die_area_um2,58320
uelzen_bin,excepted_endpoints,1354
uelzen_bin,exceptions,13
uelzen_bin,hold_slack_ns,0.014638
uelzen_bin,max_delays_ns,10.938
uelzen_bin,period_ns,0.938
uelzen_bin,power_mw,269.368
uelzen_bin,setup_slack_ns,0.037162
uelzen_bin,synth_cells,12352
uelzen_bin,timed_endpoints,25994
uelzen_bin,wire_length_um,260775
uelzen_bin_1200,bench_id_latency_cycles,9
uelzen_bin_1200,bench_many_lines_latency_cycles,9
uelzen_bin_1200,bench_pass1_updates_per_cycle,8
uelzen_bin_1200,bench_pass2_updates_per_cycle,8
uelzen_bin_1200,bench_screen_updates_per_cycle,2.69
uelzen_bin_1200,bench_updates_per_cycle,8
uelzen_bin_1200,cell_area_um2,3844.82
uelzen_bin_1200,core_area_um2,57274.9
uelzen_bin_1200,die_area_um2,58320
uelzen_bin_1200,excepted_endpoints,1362
uelzen_bin_1200,exceptions,13
uelzen_bin_1200,hold_slack_ns,0.013491
uelzen_bin_1200,max_delays_ns,10.833
uelzen_bin_1200,period_ns,0.833
uelzen_bin_1200,power_mw,289.043
uelzen_bin_1200,setup_slack_ns,0.024377
uelzen_bin_1200,synth_cells,12411
uelzen_bin_1200,timed_endpoints,26168
uelzen_bin_1200,wire_length_um,264122
uelzen_bin_eco,bench_id_latency_cycles,9
uelzen_bin_eco,bench_many_lines_latency_cycles,9
uelzen_bin_eco,bench_pass1_updates_per_cycle,8
uelzen_bin_eco,bench_pass2_updates_per_cycle,8
uelzen_bin_eco,bench_screen_updates_per_cycle,2.69
uelzen_bin_eco,bench_updates_per_cycle,8
uelzen_bin_eco,cell_area_um2,3635.97
uelzen_bin_eco,core_area_um2,57274.9
uelzen_bin_eco,die_area_um2,58320
uelzen_bin_eco,excepted_endpoints,1344
uelzen_bin_eco,exceptions,13
uelzen_bin_eco,hold_slack_ns,0.01435
uelzen_bin_eco,max_delays_ns,10.938
uelzen_bin_eco,period_ns,0.938
uelzen_bin_eco,power_mw,268.8
uelzen_bin_eco,setup_slack_ns,0.059315
uelzen_bin_eco,synth_cells,12337
uelzen_bin_eco,timed_endpoints,25970
uelzen_bin_eco,wire_length_um,254100
