name,figure,value
izoard,bench_all_emitted_rows_per_cycle,4
izoard,bench_busy_end_ns,3320.5
izoard,bench_busy_start_ns,1921.5
izoard,bench_cycles,4005
izoard,bench_idle_end_ns,4005
izoard,bench_idle_start_ns,3605
izoard,bench_latency_cycles,17
izoard,bench_overload_spills_per_cycle,0.4001
izoard,bench_probe_rows_per_cycle,4
izoard,cell_area_um2,13614.3
izoard,core_area_um2,323690
izoard,die_area_um2,326303
izoard,excepted_endpoints,20949
izoard,exceptions,19
izoard,hold_slack_ns,0.009015
izoard,max_delays_ns,9.5
izoard,period_ns,1
izoard,power_mw,539.379
izoard,setup_slack_ns,-0.380742
izoard,synth_cells,43393
izoard,timed_endpoints,143400
izoard,wire_length_um,1.65379e+06
izoard_b,bench_all_emitted_rows_per_cycle,4
izoard_b,bench_busy_end_ns,3320.5
izoard_b,bench_busy_start_ns,1921.5
izoard_b,bench_cycles,4005
izoard_b,bench_idle_end_ns,4005
izoard_b,bench_idle_start_ns,3605
izoard_b,bench_latency_cycles,17
izoard_b,bench_overload_spills_per_cycle,0.4001
izoard_b,bench_probe_rows_per_cycle,4
izoard_b,cell_area_um2,13614.3
izoard_b,core_area_um2,323690
izoard_b,die_area_um2,326303
izoard_b,excepted_endpoints,20949
izoard_b,exceptions,19
izoard_b,hold_slack_ns,0.009015
izoard_b,max_delays_ns,9.5
izoard_b,period_ns,1
izoard_b,power_mw,539.587
izoard_b,setup_slack_ns,-0.380742
izoard_b,synth_cells,43393
izoard_b,timed_endpoints,143400
izoard_b,wire_length_um,1.65379e+06
izoard_partition,bench_all_emitted_rows_per_cycle,4
izoard_partition,bench_busy_end_ns,3320.5
izoard_partition,bench_busy_start_ns,1921.5
izoard_partition,bench_cycles,4005
izoard_partition,bench_idle_end_ns,4005
izoard_partition,bench_idle_start_ns,3605
izoard_partition,bench_latency_cycles,17
izoard_partition,bench_overload_spills_per_cycle,0.4001
izoard_partition,bench_probe_rows_per_cycle,4
izoard_partition,cell_area_um2,6473.27
izoard_partition,core_area_um2,33205.2
izoard_partition,die_area_um2,33997.1
izoard_partition,excepted_endpoints,10300
izoard_partition,exceptions,2
izoard_partition,hold_slack_ns,0.009795
izoard_partition,max_delays_ns,4
izoard_partition,period_ns,1
izoard_partition,power_mw,64.1598
izoard_partition,setup_slack_ns,0.083185
izoard_partition,synth_cells,24514
izoard_partition,timed_endpoints,73537
izoard_partition,wire_length_um,421253
izoard_partition_b,bench_all_emitted_rows_per_cycle,4
izoard_partition_b,bench_busy_end_ns,3320.5
izoard_partition_b,bench_busy_start_ns,1921.5
izoard_partition_b,bench_cycles,4005
izoard_partition_b,bench_idle_end_ns,4005
izoard_partition_b,bench_idle_start_ns,3605
izoard_partition_b,bench_latency_cycles,17
izoard_partition_b,bench_overload_spills_per_cycle,0.4001
izoard_partition_b,bench_probe_rows_per_cycle,4
izoard_partition_b,cell_area_um2,6488.97
izoard_partition_b,core_area_um2,33205.2
izoard_partition_b,die_area_um2,33997.1
izoard_partition_b,eco_cells,181
izoard_partition_b,excepted_endpoints,10308
izoard_partition_b,exceptions,2
izoard_partition_b,hold_slack_ns,0.008606
izoard_partition_b,max_delays_ns,4
izoard_partition_b,period_ns,1
izoard_partition_b,power_mw,64.1857
izoard_partition_b,setup_slack_ns,0.027139
izoard_partition_b,synth_cells,24564
izoard_partition_b,timed_endpoints,73593
izoard_partition_b,wire_length_um,423649
