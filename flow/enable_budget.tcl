set corners slow_1p08V_125C
set constraints $::env(ENABLE_SDC)
source flow/setup.tcl
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef build/handoff/halftone_engine_rc_max.spef

# the gating check of every clock gate's enable at the slow corner, which is the
# setup check of the gate cell's GATE pin against its own CLK, with the distance
# from the register that launches the worst path to the gate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "no timed enable path to $name" }
  set path [lindex $paths 0]
  if {[$path is_path_delay] || [$path check_role] ne "setup"} {
    error "the worst enable path to $name ends in a [$path check_role] check, not in the gate's setup"
  }
  set start [get_full_name [get_property $path startpoint]]
  set cell [$block findInst [string map {\\ {}} [lindex [split $start /] 0]]]
  set distance 0.0
  if {$cell ne "NULL"} {
    lassign [center $cell] x0 y0
    lassign [center $inst] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lappend rows [list $distance [get_property $path slack] $name $start]
}
set report [open $::env(ENABLE_REPORT) w]
puts $report [format "%-9s %-9s %-70s %s" distance slack gate "launched from"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row distance slack name start
  puts $report [format "%7.1f um %7.3f ns %-70s %s" $distance $slack $name $start]
}
close $report

# a gate whose enable misses its setup fails
set late 0
foreach row [lsort -real -index 1 $rows] {
  lassign $row distance slack name start
  if {$slack >= 0} break
  puts [format "FAIL %s: enable slack %.3f ns, launched from %s, %.0f um away" $name $slack $start $distance]
  incr late
}
set least [lindex [lsort -real -index 1 $rows] 0]
puts [format "enable budget with %s: %d gates, the farthest %.0f um from its launch, the least slack %.3f ns at %s" \
  $constraints [llength $rows] [lindex [lsort -real -decreasing -index 0 $rows] 0 0] [lindex $least 1] [lindex $least 2]]
if {$late} {
  puts "enable budget fails: $late gates miss the setup of their enable"
} else {
  puts "enable budget passes"
}
