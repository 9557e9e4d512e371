source flow/setup.tcl
read_db build/eco/flow/7_5_eco_repair.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]

# the ECO's final layout under release 1.3's names, so that its GDS, hand-off views and
# checks come from release 1.3's own rules
write_db build/eco/flow/6_final.odb
write_def build/eco/flow/6_final.def
write_verilog build/eco/flow/6_final.v
write_sdc -map_hpins build/eco/flow/6_final.sdc
write_abstract_lef -bloat_occupied_layers build/eco/flow/halftone_engine.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/eco/flow/6_final.spef
