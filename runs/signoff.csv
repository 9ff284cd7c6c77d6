name,figure,value
dmc_subchannel,bench_act_latency_cycles,4
dmc_subchannel,bench_idle_end_ns,14962
dmc_subchannel,bench_idle_start_ns,2105
dmc_subchannel,bench_random_lines_per_kcycle,292
dmc_subchannel,bench_read_lines_per_kcycle,1000
dmc_subchannel,cell_area_um2,12257.6
dmc_subchannel,core_area_um2,29133
dmc_subchannel,die_area_um2,29916.3
dmc_subchannel,hold_slack_ns,0.001881
dmc_subchannel,period_ns,0.952381
dmc_subchannel,setup_slack_ns,0.001096
dmc_subchannel,synth_cells,70190
dmc_subchannel,wire_length_um,703655
