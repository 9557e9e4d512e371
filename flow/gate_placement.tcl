# every clock gate at the middle of what it clocks
# The placer pulls a gate toward the logic of its enable. Its clock output
# carries the whole bank, so it is moved to the mean place of its registers,
# and of the gates below it, and its tree starts there. Gates that clock other
# gates are moved last, once those stand at their banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_gates 0
set moved_distance 0.0
set gates {}
set parents {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set drives_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} { set drives_gate 1 }
  }
  if {$drives_gate} { lappend parents $inst } else { lappend gates $inst }
}
foreach inst [concat $gates $parents] {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $xs]} { error "clock gate [$inst getName] clocks nothing" }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2.0}]
  set moved_distance [expr {$moved_distance + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts [format "clock gates moved to their banks: %d, %.1f um on average" $moved_gates [expr {$moved_distance / max(1, $moved_gates)}]]
detailed_placement
