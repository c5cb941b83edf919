name,figure,value
prf,bench_conflict_free_latency,5
prf,bench_cycles,1509
prf,bench_operands_per_cycle,12
prf,bench_workload_end_ns,1874.38
prf,bench_workload_start_ns,374.375
prf,cell_area_um2,9869.41
prf,core_area_um2,23803.6
prf,die_area_um2,24493.5
prf,die_aspect,1.59477
prf,excepted_endpoints,2074
prf,exceptions,22
prf,hold_slack_ns,0.015261
prf,max_delays_ns,1.25
prf,period_ns,10
prf,power_mw,106.737
prf,setup_slack_ns,0.0989
prf,synth_cells,48902
prf,timed_endpoints,39458
prf,wire_length_um,837166
prf-drill,bench_conflict_free_latency,5
prf-drill,bench_cycles,1520
prf-drill,bench_operands_per_cycle,12
prf-drill,bench_workload_end_ns,1610.19
prf-drill,bench_workload_start_ns,330.993
prf-drill,cell_area_um2,9869.41
prf-drill,core_area_um2,23803.6
prf-drill,die_area_um2,24493.5
prf-drill,die_aspect,1.59477
prf-drill,excepted_endpoints,2074
prf-drill,exceptions,22
prf-drill,hold_slack_ns,0.015261
prf-drill,max_delays_ns,2.316
prf-drill,period_ns,10
prf-drill,power_mw,124.776
prf-drill,setup_slack_ns,0.015024
prf-drill,synth_cells,49384
prf-drill,timed_endpoints,39458
prf-drill,wire_length_um,837407
prf_937,bench_conflict_free_latency,5
prf_937,bench_cycles,1520
prf_937,bench_operands_per_cycle,12
prf_937,bench_workload_end_ns,1610.19
prf_937,bench_workload_start_ns,330.993
prf_937,cell_area_um2,9869.41
prf_937,core_area_um2,23803.6
prf_937,die_area_um2,24493.5
prf_937,die_aspect,1.59477
prf_937,excepted_endpoints,2074
prf_937,exceptions,22
prf_937,hold_slack_ns,0.015261
prf_937,max_delays_ns,2.316
prf_937,period_ns,10
prf_937,power_mw,124.812
prf_937,setup_slack_ns,0.014996
prf_937,synth_cells,48902
prf_937,timed_endpoints,39458
prf_937,wire_length_um,837166
prf_compact,bench_conflict_free_latency,5
prf_compact,bench_cycles,1509
prf_compact,bench_operands_per_cycle,12
prf_compact,bench_workload_end_ns,1874.38
prf_compact,bench_workload_start_ns,374.375
prf_compact,cell_area_um2,7984.37
prf_compact,core_area_um2,21654.6
prf_compact,die_area_um2,21818.2
prf_compact,die_aspect,1.5963
prf_compact,excepted_endpoints,1946
prf_compact,exceptions,22
prf_compact,hold_slack_ns,0.014867
prf_compact,max_delays_ns,1.25
prf_compact,period_ns,10
prf_compact,power_mw,103.328
prf_compact,setup_slack_ns,0.022798
prf_compact,synth_cells,40304
prf_compact,timed_endpoints,36994
prf_compact,wire_length_um,682959
