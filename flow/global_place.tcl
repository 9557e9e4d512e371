source flow/setup.tcl
read_db build/flow/2_3_pdn.odb
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl

# The net below each clock gate weighs more than a data net, so that the placer keeps
# a gate's registers together and the tree below the gate stays within 200 um.
set gate_net_weight 16
set weighted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  [[$inst findITerm GCLK] getNet] setWeight $gate_net_weight
  incr weighted
}
puts "gate nets weighted: $weighted at $gate_net_weight"

source flow/spare_cells.tcl

global_placement -density 0.60 -timing_driven

# spread (width plus height) of what a gate clocks, a gate below it taken at the
# middle of its own bank, where the tree step moves it
proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list $xs $ys
}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N}} { lappend loads $iterm }
  }
  return $loads
}
proc gate_spread {inst} {
  set xs {}
  set ys {}
  foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
    set load [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$load getMaster] getName]]} {
      set below [clock_loads [[$load findITerm GCLK] getNet]]
      if {[llength $below]} {
        lassign [centre_of $below] bank_xs bank_ys
        lappend xs [expr {[tcl::mathop::+ {*}$bank_xs] / [llength $bank_xs]}]
        lappend ys [expr {[tcl::mathop::+ {*}$bank_ys] / [llength $bank_ys]}]
        continue
      }
    }
    lassign [centre_of [list $iterm]] x y
    lappend xs {*}$x
    lappend ys {*}$y
  }
  if {![llength $xs]} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# A register whose data logic lies far away can outweigh the gate net and leave
# its bank over the tree's 200 um reach. Those gates' nets weigh four times more
# in a second pass, which starts afresh.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spread_limit 180.0
set spread_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set spread [gate_spread $inst]
  if {$spread <= $spread_limit} continue
  puts [format "gate spread %.1f um: %s" $spread [$inst getName]]
  [[$inst findITerm GCLK] getNet] setWeight [expr {4 * $gate_net_weight}]
  incr spread_gates
}
puts "gate nets weighted again: $spread_gates at [expr {4 * $gate_net_weight}]"
if {$spread_gates} {
  global_placement -density 0.60 -timing_driven
  set spread_gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    if {[gate_spread $inst] > $spread_limit} { incr spread_gates }
  }
  puts "gates spread over $spread_limit um after the second pass: $spread_gates"
}

write_db build/flow/3_1_global_place.odb
write_def build/flow/3_1_global_place.def
