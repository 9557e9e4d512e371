set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }

# slow corner only until the clock tree; the memories' views come from the
# kit, whose read-data capacitance limit is in pF as the unit says, where the
# platform's copies give it in farads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories { read_liberty $memory_views/lib/${memory}_slow_1p08V_125C.lib }

set flop_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

