create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]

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

# test mode opens the lane, unpacker and packer gates and bypasses the
# synchronized resets; it stays at 1 through a test
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# the functional transition limit holds in shift too; without it the shift
# views' slew axes run to the library's 2.5 ns, and their setup table of
# s_axi_rready (fall) then stands up to 0.36 ps above the timer's own path
set_max_transition 0.89 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# scan chains: seven on clk_core, and one that ends on clk_axi
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -min 0.0 $scan_in
set_input_delay {*}$core -max 10.0 $scan_in
set_output_delay {*}$core -min 0.0 $scan_core_out
set_output_delay {*}$core -max 10.0 $scan_core_out
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -max 10.0 [get_ports {scan_out[7]}]

# scan_en changes between capture and shift, so it is timed into the test
# enables of the scan flops and bank gates of both clocks
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$axi -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axi -max 10.0 -add_delay [get_ports scan_en]

# functional ports keep their budgets, so that nothing at the edge goes untimed
set contone_in [get_ports s_axis_* -filter "direction == input"]
set contone_out [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$core -min 0.0 $contone_in
set_input_delay {*}$core -max 3.3 $contone_in
set_output_delay {*}$core -min 0.0 $contone_out
set_output_delay {*}$core -max 3.3 $contone_out
set drop_in [get_ports m_axis_* -filter "direction == input"]
set drop_out [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core -min 0.0 $drop_in
set_input_delay {*}$core -max 4.2 $drop_in
set_output_delay {*}$core -min 0.0 $drop_out
set_output_delay {*}$core -max 4.2 $drop_out
set register_in [get_ports s_axi_* -filter "direction == input"]
set register_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -min 0.0 $register_in
set_input_delay {*}$axi -max 7.5 $register_in
set_output_delay {*}$axi -min 0.0 $register_out
set_output_delay {*}$axi -max 7.5 $register_out

# resets, whose input delay of zero only gives the bounds below a start
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]
# test mode hands rst_core_n straight to the reset tree; it stays asynchronous,
# so bound it to half the shift period
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_core_n]
# no hold check on rst_core_n, which the tester holds while shifting
set_false_path -hold -from [get_ports rst_core_n]
# rst_axi_n likewise bounded, into the register file's reset tree
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_axi_n]
# no hold check on rst_axi_n either
set_false_path -hold -from [get_ports rst_axi_n]
