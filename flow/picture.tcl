set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

# cells, memories and signal routing, without the VDD straps over them
save_image -width 800 \
  -display_option {Nets/Power false} \
  $::env(PICTURE_PNG)
