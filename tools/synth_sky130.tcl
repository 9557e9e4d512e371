set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set memories $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set_thread_count $::env(REFERENCE_THREADS)

# slow corner for the cells, which come first since they set the units; the
# memories have typical views only
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $memories/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $memories/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# wires from the process, not the library's wire-load model
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cells/lef/sky130_fd_sc_hd.lef

# this netlist is never placed or repaired, so the buffer trees of wide nets
# are built here, and synthesis aims at 80% of the period because at the full
# period its own timing report missed the lane loop by over 3 ns
set_layout_estimate -figures {pin_trees 16 aim 0.8}

# no scan flops, clock gates only where the RTL places them
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*
  sky130_fd_sc_hd__tapvpwrvgnd_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers as written, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top halftone_engine {*}$sources

# clock gates stay as instantiated, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates
read_sdc -read_dir /opt/signoff constraints/reference_sky130.sdc

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -max_slew -violators > $out/slew.rpt

# memory paths, whose timing rests on typical views
set memories [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
report_checks -path_count 5 -from $memories > $out/memory_timing.rpt
report_checks -path_count 5 -to $memories >> $out/memory_timing.rpt
write_netlist $out/synth.v
