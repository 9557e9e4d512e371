source flow/corners.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def build/flow/6_final.def

proc write_corner {name note} {
  set path build/handoff/halftone_engine_rc_$name.spef
  write_spef $path.raw
  set raw [open $path.raw]
  set spef [open $path w]
  puts $spef [gets $raw]
  puts $spef "// extraction corner rc_$name: $note"
  fcopy $raw $spef
  close $raw
  close $spef
  file delete $path.raw
}

# the kit's rules are nominal, and the technology LEF gives every cut its resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_corner typ "nominal rules, for typ_1p20V_25C"

# the outer corners scale capacitance by the 12% spread of the kit's minimum and
# maximum rule sets and keep the nominal resistance, as sign-off does. Each factor
# applies to the extracted values, not to the last scaling.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_corner max "capacitance 1.12 times nominal, for slow_1p08V_125C"

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_corner min "capacitance 0.88 times nominal, for fast_1p32V_m40C"
