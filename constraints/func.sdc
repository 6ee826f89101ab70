# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi4-lite clock, divided from clk on the chip with rising edges aligned
create_clock -name axil_clk -period 1818 -waveform {0 909} [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# the integration notes allow 20 ps of skew between the clk and s_axil_aclk pins, which is
# added on paths between the two clocks
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks clk]

# functional mode
# scan_en is held low by the chip outside scan test and closes every scan path
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low by the chip outside test and keeps both reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macros have only a typical view and take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports s_axis_* -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports s_axil_* -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports m_axis_* -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en test_mode scan_in[*]}]
set_load 4 [get_ports s_axis_* -filter "direction == output"]
set_load 20 [get_ports m_axis_* -filter "direction == output"]
set_load 10 [get_ports s_axil_* -filter "direction == output"]
set_load 10 [get_ports scan_out[*]]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival axil_clk]

# header windows, west edge
set_input_delay {*}$core_outside -max 360 [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == output"]

# flow records, east edge
set_input_delay {*}$core_outside -max 410 [get_ports m_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 410 [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == output"]

# axi4-lite, west edge north end
set control_inputs [get_ports s_axil_* -filter "direction == input && name != s_axil_aclk && name != s_axil_aresetn"]
set_input_delay {*}$control_outside -max 900 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 900 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$control_outside -min 0 [get_ports s_axil_* -filter "direction == output"]

# test ports
set_input_delay {*}$core_outside -max 455 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 455 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# asynchronous resets
# s_axil_aresetn takes the 455 ps of the chip ports rather than the 900 ps of the other
# axi4-lite inputs, because the maximum delay below binds both resets and 900 ps would leave
# no time inside the block
set_input_delay {*}$core_outside -max 455 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$control_outside -max 455 [get_ports s_axil_aresetn]
set_input_delay {*}$control_outside -min 0 [get_ports s_axil_aresetn]
# rst_n and s_axil_aresetn are asynchronous and reach only the set and clear pins of their
# two-flop synchronizers, where their assertion is bounded to one core period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}] -to [all_registers -async_pins]
# the synchronizers release the resets on their own clock, and the assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}] -to [all_registers -async_pins]
