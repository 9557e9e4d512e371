set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend added $inst }
}

# Each new cell goes to the mean place of the pins it connects. Three passes, so that a
# cell fed only by new cells follows them; clock, reset and scan pins are joined later.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $targets $cell]} {
          lassign [dict get $targets $cell] x y
        } elseif {[$cell getPlacementStatus] ne "NONE"} {
          lassign [centre $cell] x y
        } else continue
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} { dict set targets $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
# A new flip-flop goes most of the way to the nearest leaf buffer with room, since its
# data paths have time to spare and a long branch on a leaf delays every sink of it.
foreach entry $registers {
  lassign $entry name source
  set flop [find_inst $name]
  lassign [dict get $targets $flop] x y
  set leaf [nearest_leaf [clock_root $source] $x $y]
  dict incr promised $leaf
  lassign [[[driver_of $leaf] getInst] getLocation] leaf_x leaf_y
  dict set targets $flop [list [expr {($x + 3 * $leaf_x) / 4}] [expr {($y + 3 * $leaf_y) / 4}]]
}

foreach inst $added {
  if {![dict exists $targets $inst]} { error "new cell [$inst getName] connects to nothing placed" }
  $inst setLocation {*}[dict get $targets $inst]
  $inst setPlacementStatus PLACED
}

# fill gives way; every cell of release 1.3 is locked, so only new cells move to legal sites
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set worst 0
set total 0
foreach inst $added {
  lassign [dict get $targets $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set total [expr {$total + $moved}]
  if {$moved > $worst} { set worst $moved; set farthest [$inst getName] }
}
puts [format "eco place: %d cells, %.1f um from their targets on average, at most %.1f um (%s)" \
  [llength $added] [expr {$total / [llength $added]}] $worst $farthest]

# plain fill only, as in the flow
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

write_db build/eco/flow/7_2_eco_place.odb
