set corners $::env(VIEW_CORNER)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc build/flow/views/func.sdc
source flow/settings.tcl
read_spef [corner_parasitics $corners]

write_timing_model -library_name halftone_engine_$corners build/flow/halftone_engine_$corners.lib
