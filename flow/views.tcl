set corners $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc build/flow/views/$mode.sdc
source flow/settings.tcl
read_spef [corner_parasitics $corners]

# the functional views keep their names, and the others carry their mode
set name [expr {$mode eq "func" ? "halftone_engine_$corners" : "halftone_engine_${mode}_$corners"}]
write_timing_model -library_name $name build/flow/$name.lib
