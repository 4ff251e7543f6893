name,figure,value
sra_stage,bench_indices,192
sra_stage,bench_latency_cycles,6
sra_stage,bench_snapshot_cycles,3081
sra_stage,bench_updates_per_cycle,3.75
sra_stage,cell_area_um2,6461.11
sra_stage,core_area_um2,22483.5
sra_stage,die_area_um2,23808.6
sra_stage,excepted_endpoints,0
sra_stage,exceptions,2
sra_stage,hold_slack_ns,0.005513
sra_stage,period_ns,0.943
sra_stage,power_mw,118.776
sra_stage,setup_slack_ns,0.007277
sra_stage,snapshot_cycles_per_128_indices,2054
sra_stage,synth_cells,35963
sra_stage,timed_endpoints,37728
sra_stage,wire_length_um,554560
