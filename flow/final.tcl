source flow/setup.tcl
read_db build/flow/5_4_hold_repair.odb
set ::clock_tree_built 1
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]

# database and DEF first: extraction drops the router's patches
write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog build/flow/6_final.v
write_sdc -map_hpins build/flow/6_final.sdc
write_abstract_lef -bloat_occupied_layers build/flow/halftone_engine.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/6_final.spef
