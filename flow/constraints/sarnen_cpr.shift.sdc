# sarnen_cpr, scan shift mode (ps, fF)

# scan clock
set clk_period 10000
create_clock -name scan_clk -period $clk_period [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock mux on the scan clock
# The mux select is static in shift mode, so clk reaches no register.
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port at a fifth of the shift period
set shift_budget [expr {0.2 * $clk_period}]
set shift_inputs [get_ports {eq*_valid eq*_data[*] dm*_ready cfg_in_valid cfg_in_data[*] cfg_out_ready cfg_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n stays asynchronous in shift mode, with the same bound as in capture.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
