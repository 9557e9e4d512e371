source flow/setup.tcl
read_db build/flow/3_3_place.odb
read_sdc constraints/func.sdc
source flow/settings.tcl

# a stand-in tree on the placed design, the base of the clock check's bad cases
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 50
detailed_placement
global_connect

write_db build/checks/cts/4_quick_cts.odb
write_verilog build/checks/cts/4_quick_cts.v
