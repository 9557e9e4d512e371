set corners $::env(VIEW_CORNER)
source flow/setup.tcl
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc build/flow/views/func.sdc
source flow/settings.tcl
set_propagated_clock [all_clocks]
read_spef build/flow/6_final.spef

write_timing_model -library_name halftone_engine_$corners build/flow/halftone_engine_$corners.lib
