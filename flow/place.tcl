source flow/setup.tcl
read_db build/flow/3_2_scan_stitch.odb
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl

# ports, ties and fan-out
buffer_ports
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement
repair_design

detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 3 > build/flow/3_3_place.setup.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/flow/3_3_place.odb
write_def build/flow/3_3_place.def
write_verilog build/flow/3_3_place.v
