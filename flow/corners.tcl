set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# each timing corner with its memory view and the extraction corner it is timed with
set timing_corners {
  slow_1p08V_125C {memory slow_1p08V_125C rc max}
  typ_1p20V_25C {memory typ_1p20V_25C rc typ}
  fast_1p32V_m40C {memory fast_1p32V_m55C rc min}
}

proc corner_libraries {corner} {
  global platform memory_views memories timing_corners
  set memory_corner [dict get $timing_corners $corner memory]
  set libraries [list $platform/lib/sg13g2_stdcell_$corner.lib]
  foreach memory $memories { lappend libraries $memory_views/lib/${memory}_$memory_corner.lib }
  return $libraries
}

proc corner_parasitics {corner} {
  global timing_corners
  return build/handoff/halftone_engine_rc_[dict get $timing_corners $corner rc].spef
}
