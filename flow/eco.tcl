set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]

# The router's incremental mode must see the edits, so insertion, placement and the
# clock, reset and scan joins run in this one session, each saving its database.
global_route -start_incremental
source flow/eco_insert.tcl
source flow/eco_place.tcl
source flow/eco_clock_scan.tcl

# only the nets whose pins changed lose their wires: every net on a new cell, which
# takes in the nets that gave up a D or scan pin to a new cell
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco route: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc build/eco/flow/7_4_eco_route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
global_connect
check_antennas -report_file build/eco/flow/7_4_eco_route.antenna.rpt

write_db build/eco/flow/7_4_eco_route.odb
