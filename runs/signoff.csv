name,figure,value
housefly_lpm,bench_cycles,17965
housefly_lpm,bench_fine_interleave_steps_per_cycle,2.433
housefly_lpm,bench_ipv4_lookups_per_cycle,1
housefly_lpm,bench_one_subtree_steps_per_cycle,1
housefly_lpm,bench_passthru_latency_cycles,2
housefly_lpm,bench_step_latency_cycles,7
housefly_lpm,bench_steps_per_cycle,4
housefly_lpm,cell_area_um2,8788.49
housefly_lpm,core_area_um2,37298
housefly_lpm,die_area_um2,38155.3
housefly_lpm,excepted_endpoints,340
housefly_lpm,exceptions,14
housefly_lpm,hold_slack_ns,0.00288
housefly_lpm,logic_power_mw,18.6409
housefly_lpm,max_delays_ns,4.709
housefly_lpm,period_ns,0.909
housefly_lpm,power_mw,67.1146
housefly_lpm,setup_slack_ns,0.05081
housefly_lpm,synth_cells,42862
housefly_lpm,timed_endpoints,57882
housefly_lpm,wire_length_um,726241
housefly_lpm-epoch,bench_cycles,18576
housefly_lpm-epoch,bench_fine_interleave_steps_per_cycle,2.332
housefly_lpm-epoch,bench_ipv4_lookups_per_cycle,1
housefly_lpm-epoch,bench_one_subtree_steps_per_cycle,1
housefly_lpm-epoch,bench_passthru_latency_cycles,2
housefly_lpm-epoch,bench_step_latency_cycles,7
housefly_lpm-epoch,bench_steps_per_cycle,4
housefly_lpm-epoch,cell_area_um2,8718.33
housefly_lpm-epoch,core_area_um2,37298
housefly_lpm-epoch,die_area_um2,38155.3
housefly_lpm-epoch,excepted_endpoints,340
housefly_lpm-epoch,exceptions,14
housefly_lpm-epoch,hold_slack_ns,0.006509
housefly_lpm-epoch,logic_power_mw,18.439
housefly_lpm-epoch,max_delays_ns,4.709
housefly_lpm-epoch,period_ns,0.909
housefly_lpm-epoch,power_mw,66.9983
housefly_lpm-epoch,setup_slack_ns,0.045304
housefly_lpm-epoch,synth_cells,41761
housefly_lpm-epoch,timed_endpoints,56930
housefly_lpm-epoch,wire_length_um,715662
housefly_lpm-ready,bench_cycles,18576
housefly_lpm-ready,bench_fine_interleave_steps_per_cycle,2.332
housefly_lpm-ready,bench_ipv4_lookups_per_cycle,1
housefly_lpm-ready,bench_one_subtree_steps_per_cycle,1
housefly_lpm-ready,bench_passthru_latency_cycles,2
housefly_lpm-ready,bench_step_latency_cycles,7
housefly_lpm-ready,bench_steps_per_cycle,4
housefly_lpm-ready,cell_area_um2,8718.33
housefly_lpm-ready,core_area_um2,37298
housefly_lpm-ready,die_area_um2,38155.3
housefly_lpm-ready,excepted_endpoints,340
housefly_lpm-ready,exceptions,14
housefly_lpm-ready,hold_slack_ns,0.006509
housefly_lpm-ready,logic_power_mw,18.4393
housefly_lpm-ready,max_delays_ns,4.709
housefly_lpm-ready,period_ns,0.909
housefly_lpm-ready,power_mw,66.9986
housefly_lpm-ready,setup_slack_ns,0.045304
housefly_lpm-ready,synth_cells,41603
housefly_lpm-ready,timed_endpoints,56930
housefly_lpm-ready,wire_length_um,715878
