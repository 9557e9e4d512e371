set corners $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set folder $::env(VIEW_FOLDER)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc $folder/$mode.sdc
source flow/settings.tcl
read_spef [corner_parasitics $corners]

# the functional views keep their grade's name, the others carry their mode, and
# each is written beside the folder of its session
set base $::env(VIEW_NAME)
set name [expr {$mode eq "func" ? "${base}_$corners" : "${base}_${mode}_$corners"}]
write_timing_model -library_name $name [file dirname $folder]/$name.lib
