name,figure,value
oit_bank,bench_fragments_per_kcycle,8000
oit_bank,bench_workload_end_ns,3322
oit_bank,bench_workload_start_ns,653
oit_bank,cell_area_um2,7888.74
oit_bank,core_area_um2,18587.8
oit_bank,die_area_um2,19203.6
oit_bank,excepted_endpoints,0
oit_bank,exceptions,2
oit_bank,hold_slack_ns,0.0129
oit_bank,period_ns,0.869
oit_bank,power_mw,180.085
oit_bank,setup_slack_ns,0.08366
oit_bank,synth_cells,41826
oit_bank,timed_endpoints,56642
oit_bank,wire_length_um,403887
oit_top,bench_fragments_per_kcycle,8000
oit_top,bench_lockstep_fragments_per_kcycle,5800
oit_top,bench_node_latency_cycles,11
oit_top,bench_workload_end_ns,3322
oit_top,bench_workload_start_ns,653
oit_top,cell_area_um2,20398
oit_top,core_area_um2,286584
oit_top,die_area_um2,289043
oit_top,excepted_endpoints,1314
oit_top,exceptions,15
oit_top,hold_slack_ns,0.007667
oit_top,max_delays_ns,2.607
oit_top,period_ns,0.869
oit_top,power_mw,961.547
oit_top,setup_slack_ns,0.014554
oit_top,synth_cells,84887
oit_top,timed_endpoints,148579
oit_top,wire_length_um,2.52246e+06
