set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/4_1_cts.odb
set ::clock_tree_built 1
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]
source flow/clock_rule.tcl

# Metal2 and Metal3 carry most pins and crowd first, so they keep the most room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file build/flow/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# repairs on the global routes, whose changed nets are routed again after
global_route -start_incremental

# extraction read a long scan hop 26% above this estimate, and sign-off reads
# the slow corner with 12% more wire capacitance again, so loads keep 35% in hand
repair_design -cap_margin 35 -slew_margin 15

# The lane recurrence is repaired here toward 0.3 ns at 140 MHz. In release 1.6
# the routed stages kept what this estimate gave, within about 0.1 ns either
# way, and the 140 MHz grade holds 0.15 ns at sign-off.
repair_timing -setup -setup_margin 0.3

# test_mode and scan_en are held by case analysis in func mode, which this
# stage repairs in, and the repair passes over a constant net: a trial left an
# inv_1 of the test_mode tree on a 1.2 mm net, at 1.28 ns of slew at the slow
# corner. Their trees are repaired with the case taken off, as sign-off judges
# every net's slew.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -cap_margin 35 -slew_margin 15
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The reset ties of flip-flops without a reset reach their pins through inverters
# that the repairs put on them. A tied net holds a constant, so it is not timed and
# no repair sizes its drivers, while sign-off judges its slew: a trial had an inv_1
# on 1.2 mm of such a net at 1.15 ns. Every inverter or buffer below size 4 that a
# tie feeds, and whose net spans over 150 um, takes size 4.
proc tie_fed {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set driver ""
    foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(inv|buf)_} $master]} { return 0 }
    set inst $driver
  }
  return 0
}
set sized_ties 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(inv|buf)_(1|2)$} [[$inst getMaster] getName] -> kind size]} continue
  set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
  if {[$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 150.0 || ![tie_fed $inst]} continue
  $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
  incr sized_ties
}
puts "tied nets: $sized_ties drivers sized to 4"
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 3 > build/flow/5_1_global_route.setup.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db build/flow/5_1_global_route.odb
write_def build/flow/5_1_global_route.def
write_guides build/flow/5_1_global_route.guide
