set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count $::env(FLOW_THREADS)

# slow corner, standard cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memory_views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $memory_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the process, not the library's wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# scan flops and lockup latches enter in layout; clock gates only where the RTL places them
set_dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top halftone_engine {*}$sources

# clock gates stay as instantiated, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/halftone_engine.v
write_register_record $out/registers.tsv
