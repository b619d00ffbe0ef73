name,figure,value
indri_bank,bench_cycles,6054
indri_bank,bench_grant_latency_cycles,9
indri_bank,bench_idle_end_ns,6562.1
indri_bank,bench_idle_start_ns,4895.6
indri_bank,bench_requests_per_cycle,1
indri_bank,bench_workload_start_ns,440.5
indri_bank,cell_area_um2,4024.9
indri_bank,core_area_um2,18448.5
indri_bank,die_area_um2,18754.6
indri_bank,excepted_endpoints,0
indri_bank,exceptions,1
indri_bank,hold_slack_ns,0.005248
indri_bank,period_ns,1.111
indri_bank,power_mw,39.8154
indri_bank,setup_slack_ns,0.022771
indri_bank,synth_cells,26441
indri_bank,timed_endpoints,22677
indri_bank,wire_length_um,260043
indri_bank_coarse,bench_cycles,6054
indri_bank_coarse,bench_grant_latency_cycles,9
indri_bank_coarse,bench_idle_end_ns,6562.1
indri_bank_coarse,bench_idle_start_ns,4895.6
indri_bank_coarse,bench_requests_per_cycle,1
indri_bank_coarse,bench_workload_start_ns,440.5
indri_bank_coarse,cell_area_um2,4528.97
indri_bank_coarse,core_area_um2,18448.5
indri_bank_coarse,die_area_um2,18754.6
indri_bank_coarse,excepted_endpoints,0
indri_bank_coarse,exceptions,1
indri_bank_coarse,hold_slack_ns,0.005221
indri_bank_coarse,period_ns,1.111
indri_bank_coarse,power_mw,40.6883
indri_bank_coarse,setup_slack_ns,0.023619
indri_bank_coarse,synth_cells,30326
indri_bank_coarse,timed_endpoints,22727
indri_bank_coarse,wire_length_um,322679
indri_dir,bench_cycles,6054
indri_dir,bench_grant_latency_cycles,9
indri_dir,bench_idle_end_ns,6562.1
indri_dir,bench_idle_start_ns,4895.6
indri_dir,bench_requests_per_cycle,1
indri_dir,bench_workload_start_ns,440.5
indri_dir,cell_area_um2,1663.51
indri_dir,core_area_um2,101592
indri_dir,die_area_um2,102003
indri_dir,excepted_endpoints,6083
indri_dir,exceptions,17
indri_dir,hold_slack_ns,0.001581
indri_dir,max_delays_ns,15.111
indri_dir,period_ns,1.111
indri_dir,power_mw,171.96
indri_dir,setup_slack_ns,0.019954
indri_dir,synth_cells,8961
indri_dir,timed_endpoints,12285
indri_dir,wire_length_um,234825
indri_dir_coarse,bench_cycles,6054
indri_dir_coarse,bench_grant_latency_cycles,9
indri_dir_coarse,bench_idle_end_ns,6562.1
indri_dir_coarse,bench_idle_start_ns,4895.6
indri_dir_coarse,bench_requests_per_cycle,1
indri_dir_coarse,bench_workload_start_ns,440.5
indri_dir_coarse,cell_area_um2,2327.38
indri_dir_coarse,core_area_um2,101592
indri_dir_coarse,die_area_um2,102003
indri_dir_coarse,excepted_endpoints,9542
indri_dir_coarse,exceptions,16
indri_dir_coarse,hold_slack_ns,0.005054
indri_dir_coarse,max_delays_ns,15.111
indri_dir_coarse,period_ns,1.111
indri_dir_coarse,power_mw,176.263
indri_dir_coarse,setup_slack_ns,0.032815
indri_dir_coarse,synth_cells,12292
indri_dir_coarse,timed_endpoints,14968
indri_dir_coarse,wire_length_um,292353
indri_engine,bench_cycles,6054
indri_engine,bench_grant_latency_cycles,9
indri_engine,bench_idle_end_ns,6562.1
indri_engine,bench_idle_start_ns,4895.6
indri_engine,bench_requests_per_cycle,1
indri_engine,bench_workload_start_ns,440.5
indri_engine,cell_area_um2,3891.68
indri_engine,core_area_um2,8693.06
indri_engine,die_area_um2,9062.5
indri_engine,excepted_endpoints,0
indri_engine,exceptions,1
indri_engine,hold_slack_ns,0.006592
indri_engine,period_ns,1.111
indri_engine,power_mw,6.52691
indri_engine,setup_slack_ns,0.009248
indri_engine,synth_cells,23100
indri_engine,timed_endpoints,23043
indri_engine,wire_length_um,263168
indri_engine_coarse,bench_cycles,6054
indri_engine_coarse,bench_grant_latency_cycles,9
indri_engine_coarse,bench_idle_end_ns,6562.1
indri_engine_coarse,bench_idle_start_ns,4895.6
indri_engine_coarse,bench_requests_per_cycle,1
indri_engine_coarse,bench_workload_start_ns,440.5
indri_engine_coarse,cell_area_um2,3987.22
indri_engine_coarse,core_area_um2,8693.06
indri_engine_coarse,die_area_um2,9062.5
indri_engine_coarse,excepted_endpoints,0
indri_engine_coarse,exceptions,1
indri_engine_coarse,hold_slack_ns,0.005005
indri_engine_coarse,period_ns,1.111
indri_engine_coarse,power_mw,6.5537
indri_engine_coarse,setup_slack_ns,0.00961
indri_engine_coarse,synth_cells,23549
indri_engine_coarse,timed_endpoints,23408
indri_engine_coarse,wire_length_um,264221
