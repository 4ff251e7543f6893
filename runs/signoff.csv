name,figure,value
sra_stage,bench_indices,192
sra_stage,bench_latency_cycles,6
sra_stage,bench_snapshot_cycles,3081
sra_stage,bench_updates_per_cycle,3.75
sra_stage,cell_area_um2,6743.8
sra_stage,core_area_um2,22483.5
sra_stage,die_area_um2,23808.6
sra_stage,excepted_endpoints,0
sra_stage,exceptions,2
sra_stage,hold_slack_ns,0.005513
sra_stage,period_ns,0.943
sra_stage,power_mw,237.194
sra_stage,setup_slack_ns,0.007277
sra_stage,snapshot_cycles_per_128_indices,2054
sra_stage,synth_cells,36723
sra_stage,timed_endpoints,37728
sra_stage,wire_length_um,593810
sra_stage_eco1,bench_indices,192
sra_stage_eco1,bench_latency_cycles,6
sra_stage_eco1,bench_snapshot_cycles,3081
sra_stage_eco1,bench_updates_per_cycle,3.75
sra_stage_eco1,cell_area_um2,6749.74
sra_stage_eco1,core_area_um2,22483.5
sra_stage_eco1,die_area_um2,23808.6
sra_stage_eco1,excepted_endpoints,0
sra_stage_eco1,exceptions,2
sra_stage_eco1,hold_slack_ns,0.005391
sra_stage_eco1,period_ns,0.943
sra_stage_eco1,power_mw,237.206
sra_stage_eco1,setup_slack_ns,0.003054
sra_stage_eco1,snapshot_cycles_per_128_indices,2054
sra_stage_eco1,synth_cells,36688
sra_stage_eco1,timed_endpoints,37728
sra_stage_eco1,wire_length_um,596463
