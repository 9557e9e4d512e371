set corners $::env(REPORT_CORNER)
source flow/setup.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source flow/settings.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# routed wires are extracted, placed ones estimated
if {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

puts "corner $corners, [file tail $::env(REPORT_SDC)], [file tail $::env(REPORT_DB)]"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock trees: arrival spread, skew and the slew at every pin that a clock net drives
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_axi} {
  puts [format "%s mean register arrival %.3f ns" $clock [mean_clock_arrival $clock]]
}
report_clock_latency
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
set worst_slew 0.0
set worst_pin ""
set clock_pins 0
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > 0.15} {
      incr over
      if {$over <= 20} { puts [format "clock slew %.1f ps at %s" [expr {$slew * 1000}] [get_full_name $pin]] }
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock pin slew at most %.1f ps over %d pins, at %s; %d pins over 150 ps" \
  [expr {$worst_slew * 1000}] $clock_pins $worst_pin $over]

set hold_buffers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} continue
  incr cells
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "cells $cells (no fill, no memories), hold buffers $hold_buffers"
report_design_area
