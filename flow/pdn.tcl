source flow/setup.tcl
read_db build/flow/2_2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails up to TopMetal1, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 across the Metal4 supply pins, joined to TopMetal1
# a pitch of 15.12 puts at least two straps of each net over the VDD! pins,
# which cover only the 38.8 um next to the pin edge
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0 -spacing 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db build/flow/2_3_pdn.odb
write_def build/flow/2_3_pdn.def
