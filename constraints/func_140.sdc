create_clock -name clk_core -period 7.143 [get_ports clk_core]
create_clock -name clk_axi -period 14.286 [get_ports clk_axi]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the chip delivers the two clock ports up to 100 ps apart, so paths between
# the clocks carry that much more uncertainty than paths within one
set_clock_uncertainty -setup 0.35 -from clk_core -to clk_axi
set_clock_uncertainty -setup 0.35 -from clk_axi -to clk_core
set_clock_uncertainty -hold 0.15 -from clk_core -to clk_axi
set_clock_uncertainty -hold 0.15 -from clk_axi -to clk_core

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift and test mode are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# data transitions held to an eighth of the core period, so that no gate on a
# loop or memory path runs far outside its library's characterized slews
set_max_transition 0.89 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# contone input
set contone_in [get_ports s_axis_* -filter "direction == input"]
set contone_out [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$core -min 0.0 $contone_in
set_input_delay {*}$core -max 3.3 $contone_in
set_output_delay {*}$core -min 0.0 $contone_out
set_output_delay {*}$core -max 3.3 $contone_out

# drop output
set drop_in [get_ports m_axis_* -filter "direction == input"]
set drop_out [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core -min 0.0 $drop_in
set_input_delay {*}$core -max 4.2 $drop_in
set_output_delay {*}$core -min 0.0 $drop_out
set_output_delay {*}$core -max 4.2 $drop_out

# register file
set register_in [get_ports s_axi_* -filter "direction == input"]
set register_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -min 0.0 $register_in
set_input_delay {*}$axi -max 7.5 $register_in
set_output_delay {*}$axi -min 0.0 $register_out
set_output_delay {*}$axi -max 7.5 $register_out

# scan ports are idle in functional mode; a quarter of the period each side
# keeps every port timed
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0.0 $scan_in
set_input_delay {*}$core -max 1.79 $scan_in
set_output_delay {*}$core -min 0.0 $scan_core_out
set_output_delay {*}$core -max 1.79 $scan_core_out
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -max 1.79 [get_ports {scan_out[7]}]

# resets, whose input delay of zero only gives the bounds below a start
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]
# rst_core_n is asynchronous: it meets the first stage of its synchronizer and,
# through the test-mode bypass, the reset tree; bound both to one core period
set_max_delay -ignore_clock_latency 7.143 -from [get_ports rst_core_n]
# no hold check on rst_core_n, since the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_core_n]
# rst_axi_n likewise bounded, into the register file's synchronizer and reset tree
set_max_delay -ignore_clock_latency 7.143 -from [get_ports rst_axi_n]
# no hold check on rst_axi_n either
set_false_path -hold -from [get_ports rst_axi_n]
