# sarnen_cpr, functional mode (ps, fF)

# core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock mux and scan held in capture
# The mux passes clk and every scan cell captures, so the shift paths and the
# clock gates' test enables are timed in shift mode only. The flow leaves the
# scan enable free and gives it a hold budget below, so that repair fixes the
# scan inputs' and the enable's hold, which shift mode needs. Its setup belongs
# to shift mode, where it has a fifth of 10 ns.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
set outside [at_mean_arrival clk]

# equalizer links
set equalizer_inputs [get_ports {eq*_valid eq*_data[*]}]
set_input_delay {*}$outside -max 500 $equalizer_inputs
set_input_delay {*}$outside -min 0 $equalizer_inputs
set_output_delay {*}$outside -max 560 [get_ports eq*_ready]
set_output_delay {*}$outside -min 0 [get_ports eq*_ready]

# demapper links
set demapper_outputs [get_ports {dm*_valid dm*_data[*]}]
set_output_delay {*}$outside -max 560 $demapper_outputs
set_output_delay {*}$outside -min 0 $demapper_outputs
set_input_delay {*}$outside -max 500 [get_ports dm*_ready]
set_input_delay {*}$outside -min 0 [get_ports dm*_ready]

# configuration links and block ID
set configuration_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready cfg_id[*]}]
set_input_delay {*}$outside -max 610 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set configuration_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$outside -max 610 $configuration_outputs
set_output_delay {*}$outside -min 0 $configuration_outputs

# reset
# rst_n is asynchronous and enters through the reset synchronizer, so it is
# bounded by one core period instead of a budget, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan chains
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
