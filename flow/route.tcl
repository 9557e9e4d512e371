set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]

read_guides build/flow/5_1_global_route.guide
source flow/decap.tcl
detailed_route -output_drc build/flow/5_2_route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# plain fill in the sites that the decap cells left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file build/flow/5_2_route.antenna.rpt

write_db build/flow/5_2_route.odb
write_def build/flow/5_2_route.def
write_verilog build/flow/5_2_route.v
