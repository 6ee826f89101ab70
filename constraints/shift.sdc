# scan shift clocks at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the 20 ps of pin skew between clk and s_axil_aclk also holds in shift, where chains pass
# from axil_clk to clk through lockup latches
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks clk]

# test ports
# scan_en selects the scan path and opens every clock gate while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses both reset synchronizers while the chains shift
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macros have only a typical view and take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival axil_clk]

# stream, record, reset and test ports
set core_inputs [get_ports {s_axis_* m_axis_* rst_n scan_en test_mode scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {s_axis_* m_axis_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# axi4-lite
set control_inputs [get_ports s_axil_* -filter "direction == input && name != s_axil_aclk"]
set control_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$control_outside -max 2500 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 2500 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# asynchronous resets
# test_mode bypasses both reset synchronizers while the chains shift, so the release of rst_n and
# s_axil_aresetn at their set and clear pins reaches no register and has no removal requirement
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}] -to [all_registers -async_pins]
