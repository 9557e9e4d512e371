set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The one layout serves both speed grades. It is built and repaired with the
# 140 MHz grade's constraints, and the 120 MHz grade is judged on it.
set flow_constraints [dict create func constraints/func_140.sdc shift constraints/shift_140.sdc]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }

# slow corner only until the clock tree; the memories' views come from the
# kit, whose read-data capacitance limit is in pF as the unit says, where the
# platform's copies give it in farads
if {![info exists corners]} { set corners slow_1p08V_125C }
set memory_corner [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C]
if {[llength $corners] == 1} {
  read_liberty $platform/lib/sg13g2_stdcell_$corners.lib
  foreach memory $memories { read_liberty $memory_views/lib/${memory}_[dict get $memory_corner $corners].lib }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
    foreach memory $memories { read_liberty -corner $corner $memory_views/lib/${memory}_[dict get $memory_corner $corner].lib }
  }
}

set flop_masters {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# TopMetal1 supply straps, which the floorplan keeps clear of the rail ends beside the memories
set strap_width 3.28
set strap_pitch 75.24
set strap_offset 17.6
