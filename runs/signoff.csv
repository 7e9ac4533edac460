name,figure,value
cpr_subcarrier,bench_c6_saturated_high,2846
cpr_subcarrier,bench_c6_saturated_low,3365
cpr_subcarrier,bench_cycles,3141
cpr_subcarrier,bench_reset_decision_errors,0
cpr_subcarrier,bench_restart_decision_errors,0
cpr_subcarrier,bench_steady_end_ns,2588.2
cpr_subcarrier,bench_steady_start_ns,920.2
cpr_subcarrier,bench_symbols_per_cycle,8
cpr_subcarrier,bench_tracking_decision_errors,0
cpr_subcarrier,bench_workload_decision_errors,0
cpr_subcarrier,cell_area_um2,5405.29
cpr_subcarrier,core_area_um2,11316.4
cpr_subcarrier,die_area_um2,11780.6
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,1
cpr_subcarrier,hold_slack_ns,0.006452
cpr_subcarrier,period_ns,1.111
cpr_subcarrier,power_mw,34.2266
cpr_subcarrier,setup_slack_ns,0.003633
cpr_subcarrier,synth_cells,39461
cpr_subcarrier,timed_endpoints,18055
cpr_subcarrier,wire_length_um,186028
sarnen_cpr,bench_c6_saturated_high,2846
sarnen_cpr,bench_c6_saturated_low,3365
sarnen_cpr,bench_cycles,3141
sarnen_cpr,bench_reset_decision_errors,0
sarnen_cpr,bench_restart_decision_errors,0
sarnen_cpr,bench_steady_end_ns,2588.2
sarnen_cpr,bench_steady_start_ns,920.2
sarnen_cpr,bench_symbols_per_cycle,8
sarnen_cpr,bench_tracking_decision_errors,0
sarnen_cpr,bench_workload_decision_errors,0
sarnen_cpr,cell_area_um2,3583.87
sarnen_cpr,core_area_um2,65919
sarnen_cpr,die_area_um2,67048.3
sarnen_cpr,excepted_endpoints,8
sarnen_cpr,exceptions,7
sarnen_cpr,hold_slack_ns,0.006968
sarnen_cpr,max_delays_ns,1.111
sarnen_cpr,period_ns,1.111
sarnen_cpr,power_mw,175.144
sarnen_cpr,setup_slack_ns,0.011998
sarnen_cpr,synth_cells,21981
sarnen_cpr,timed_endpoints,10670
sarnen_cpr,wire_length_um,284122
sarnen_cpr_metal_fix,bench_c6_saturated_high,2846
sarnen_cpr_metal_fix,bench_c6_saturated_low,3365
sarnen_cpr_metal_fix,bench_cycles,3141
sarnen_cpr_metal_fix,bench_reset_decision_errors,0
sarnen_cpr_metal_fix,bench_restart_copies,12
sarnen_cpr_metal_fix,bench_restart_decision_errors,0
sarnen_cpr_metal_fix,bench_snapshot_copies,6
sarnen_cpr_metal_fix,bench_snapshot_exact,6
sarnen_cpr_metal_fix,bench_steady_end_ns,2588.2
sarnen_cpr_metal_fix,bench_steady_start_ns,920.2
sarnen_cpr_metal_fix,bench_symbols_per_cycle,8
sarnen_cpr_metal_fix,bench_tracking_decision_errors,0
sarnen_cpr_metal_fix,bench_workload_decision_errors,0
sarnen_cpr_shrunk,bench_c6_saturated_high,2846
sarnen_cpr_shrunk,bench_c6_saturated_low,3365
sarnen_cpr_shrunk,bench_cycles,3141
sarnen_cpr_shrunk,bench_reset_decision_errors,0
sarnen_cpr_shrunk,bench_restart_decision_errors,0
sarnen_cpr_shrunk,bench_steady_end_ns,2588.2
sarnen_cpr_shrunk,bench_steady_start_ns,920.2
sarnen_cpr_shrunk,bench_symbols_per_cycle,8
sarnen_cpr_shrunk,bench_tracking_decision_errors,0
sarnen_cpr_shrunk,bench_workload_decision_errors,0
sarnen_cpr_shrunk,cell_area_um2,3599.92
sarnen_cpr_shrunk,core_area_um2,62597.5
sarnen_cpr_shrunk,die_area_um2,63695.9
sarnen_cpr_shrunk,excepted_endpoints,8
sarnen_cpr_shrunk,exceptions,7
sarnen_cpr_shrunk,hold_slack_ns,0.015789
sarnen_cpr_shrunk,max_delays_ns,1.111
sarnen_cpr_shrunk,period_ns,1.111
sarnen_cpr_shrunk,power_mw,174.915
sarnen_cpr_shrunk,setup_slack_ns,0.006909
sarnen_cpr_shrunk,synth_cells,21981
sarnen_cpr_shrunk,timed_endpoints,10670
sarnen_cpr_shrunk,wire_length_um,290180
sarnen_cpr_snapshot,bench_c6_saturated_high,2846
sarnen_cpr_snapshot,bench_c6_saturated_low,3365
sarnen_cpr_snapshot,bench_cycles,3141
sarnen_cpr_snapshot,bench_reset_decision_errors,0
sarnen_cpr_snapshot,bench_restart_decision_errors,0
sarnen_cpr_snapshot,bench_snapshot_copies,6
sarnen_cpr_snapshot,bench_snapshot_exact,6
sarnen_cpr_snapshot,bench_steady_end_ns,2588.2
sarnen_cpr_snapshot,bench_steady_start_ns,920.2
sarnen_cpr_snapshot,bench_symbols_per_cycle,8
sarnen_cpr_snapshot,bench_tracking_decision_errors,0
sarnen_cpr_snapshot,bench_workload_decision_errors,0
sarnen_cpr_snapshot,cell_area_um2,3748.02
sarnen_cpr_snapshot,core_area_um2,62597.5
sarnen_cpr_snapshot,die_area_um2,63695.9
sarnen_cpr_snapshot,excepted_endpoints,8
sarnen_cpr_snapshot,exceptions,7
sarnen_cpr_snapshot,hold_slack_ns,0.017552
sarnen_cpr_snapshot,max_delays_ns,1.111
sarnen_cpr_snapshot,period_ns,1.111
sarnen_cpr_snapshot,power_mw,175.308
sarnen_cpr_snapshot,setup_slack_ns,-0.002484
sarnen_cpr_snapshot,synth_cells,21182
sarnen_cpr_snapshot,timed_endpoints,11203
sarnen_cpr_snapshot,wire_length_um,309136
