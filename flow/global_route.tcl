set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]
source flow/clock_rule.tcl

# Metal2 and Metal3 carry most pins and crowd first, so they keep the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file build/flow/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# repairs on the global routes, whose changed nets are routed again after
global_route -start_incremental

# extraction read a long scan hop 26% above this estimate, and sign-off reads
# the slow corner with 12% more wire capacitance again, so loads keep 35% in hand
repair_design -cap_margin 35 -slew_margin 15

# The lane recurrence is repaired toward 0.9 ns here. The routed stages keep
# what this estimate gives it, within about 0.1 ns either way, and release 1.6
# holds 0.80 ns at sign-off.
repair_timing -setup -setup_margin 0.9
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3 > build/flow/5_1_global_route.setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db build/flow/5_1_global_route.odb
write_def build/flow/5_1_global_route.def
write_guides build/flow/5_1_global_route.guide
