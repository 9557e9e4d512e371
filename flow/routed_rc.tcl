# the routed DEF through the extractor that sign-off runs, with the kit's rules
# and the technology LEF's cut resistances, every capacitance times RC_FACTOR
source flow/corners.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $::env(RC_FACTOR) -gndc_factor $::env(RC_FACTOR)
write_spef $::env(RC_SPEF)
