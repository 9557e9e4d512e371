source constraints/func.sdc

# deliberately bad: a port that the design lacks
set_false_path -from [get_ports s_axis_tkeep*]
