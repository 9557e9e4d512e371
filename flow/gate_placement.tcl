# bank gates at the middle of their banks
# The placer pulls a gate toward the logic of its enable. Its clock output
# carries the whole bank, so it is moved to the mean place of the bank's
# registers and its tree starts there. The lane, unpacker and packer gates
# (the wrappers named u_clock_gate) drive bank gates as well and stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_gates 0
set moved_distance 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  if {[string match *.u_clock_gate.u_cell [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $xs]} { error "bank gate [$inst getName] clocks no register" }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2.0}]
  set moved_distance [expr {$moved_distance + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts [format "bank gates moved to their banks: %d, %.1f um on average" $moved_gates [expr {$moved_distance / max(1, $moved_gates)}]]
detailed_placement
