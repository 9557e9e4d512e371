source flow/corners.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_TIMING)

# the hand-off views alone, with the grade's constraints
foreach library [corner_libraries $corner] { read_liberty $library }
read_verilog build/handoff/halftone_engine.v
link_design halftone_engine
read_sdc $::env(HANDOFF_SDC)
read_spef [corner_parasitics $corner]

# a port of each interface must count from its reference register, or the constraints lost it
foreach {from to} {s_axis_tvalid s_axis_tready m_axis_tready m_axis_tvalid s_axi_awvalid s_axi_bvalid scan_in[0] scan_out[0]} {
  with_output_to_variable input [list report_checks -from [get_ports $from] -path_delay max -format full]
  with_output_to_variable output [list report_checks -to [get_ports $to] -path_delay max -format full]
  foreach {port text} [list $from $input $to $output] {
    if {![regexp {clock network delay \(propagated\)(\n[^\n]*){0,3}\n[^\n]*(input|output) external delay} $text]} {
      error "$port is not timed from a propagated reference clock"
    }
  }
}

# drivers without parasitics may only be those that drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set unloaded 0
foreach name [split [string trim $annotation] \n] {
  set name [string trim $name]
  if {[string match Found* $name]} continue
  incr unloaded
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]] > 1} {
    puts "no parasitics on the loaded net of $name"
    incr bare
  }
}
if {$bare} { error "$bare loaded nets without parasitics" }
puts "every loaded net has parasitics, and the $unloaded drivers without them drive nothing"

foreach {side check} {max setup min hold} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 4]
  with_output_to_variable total [list report_tns -$side -digits 4]
  if {![regexp {worst slack (?:\w+ )?(-?[0-9.]+)} $worst -> wns] || ![regexp {tns (?:\w+ )?(-?[0-9.]+)} $total -> tns]} {
    error "no $check slack read: $worst $total"
  }
  puts "$check wns $wns tns $tns"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 > $folder/$mode.$corner.$check.rpt
}
