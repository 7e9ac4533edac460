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
cpr_subcarrier,cell_area_um2,5463.2
cpr_subcarrier,core_area_um2,11316.4
cpr_subcarrier,die_area_um2,11780.6
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,1
cpr_subcarrier,hold_slack_ns,0.006358
cpr_subcarrier,period_ns,1.111
cpr_subcarrier,power_mw,34.3603
cpr_subcarrier,setup_slack_ns,0.005395
cpr_subcarrier,synth_cells,40441
cpr_subcarrier,timed_endpoints,18055
cpr_subcarrier,wire_length_um,193950
