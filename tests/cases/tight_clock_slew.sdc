source constraints/func.sdc

# far below what the tree gives, so that every clock-path pin is judged
set_max_transition -clock_path 0.060 [all_clocks]
