name,figure,value
dmc_subchannel,bench_act_latency_cycles,4
dmc_subchannel,bench_consecutive_lines_per_kcycle,1000
dmc_subchannel,bench_crossing_lines_per_kcycle,1000
dmc_subchannel,bench_full_load_job_half_cycles,3334
dmc_subchannel,bench_full_load_job_no_refresh_half_cycles,3169
dmc_subchannel,bench_idle_end_ns,14962
dmc_subchannel,bench_idle_start_ns,2105
dmc_subchannel,bench_random_lines_per_kcycle,306
dmc_subchannel,bench_read_lines_per_kcycle,1000
dmc_subchannel,cell_area_um2,12456.4
dmc_subchannel,core_area_um2,29133
dmc_subchannel,die_area_um2,29908.4
dmc_subchannel,excepted_endpoints,0
dmc_subchannel,exceptions,4
dmc_subchannel,hold_slack_ns,0.004139
dmc_subchannel,period_ns,0.952381
dmc_subchannel,power_mw,69.5952
dmc_subchannel,setup_slack_ns,0.004276
dmc_subchannel,synth_cells,72711
dmc_subchannel,timed_endpoints,62480
dmc_subchannel,wire_length_um,744669
okehampton_dmc,bench_act_latency_cycles,4
okehampton_dmc,bench_consecutive_lines_per_kcycle,1000
okehampton_dmc,bench_crossing_lines_per_kcycle,1000
okehampton_dmc,bench_full_load_job_half_cycles,3334
okehampton_dmc,bench_full_load_job_no_refresh_half_cycles,3169
okehampton_dmc,bench_idle_end_ns,14962
okehampton_dmc,bench_idle_start_ns,2105
okehampton_dmc,bench_random_lines_per_kcycle,306
okehampton_dmc,bench_read_lines_per_kcycle,1000
okehampton_dmc,cell_area_um2,21345.6
okehampton_dmc,core_area_um2,226681
okehampton_dmc,die_area_um2,229113
okehampton_dmc,excepted_endpoints,724
okehampton_dmc,exceptions,16
okehampton_dmc,hold_slack_ns,0.006903
okehampton_dmc,max_delays_ns,0.952381
okehampton_dmc,multicycles,7
okehampton_dmc,period_ns,0.952381
okehampton_dmc,power_mw,382.86
okehampton_dmc,setup_slack_ns,-0.00221
okehampton_dmc,synth_cells,84276
okehampton_dmc,timed_endpoints,103596
okehampton_dmc,wire_length_um,3.10956e+06
