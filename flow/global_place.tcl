source flow/setup.tcl
read_db build/flow/2_3_pdn.odb
read_sdc constraints/func.sdc
source flow/settings.tcl

global_placement -density 0.60 -timing_driven

write_db build/flow/3_1_global_place.odb
write_def build/flow/3_1_global_place.def
