source constraints/func.sdc

# deliberately bad: a budget taken off one output
unset_output_delay -clock clk_core [get_ports m_axis_tvalid]
