# Decap cells are placed before detailed routing, so that the router keeps its
# Metal1 clear of theirs. Placed after routing beside the clock gates, they gave
# 3,551 extraction faults where their metal met routed nets, although the kit's Metal1 rules found
# nothing with decap in every gap of a routed release 1.3.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cells that get decap beside them
set beside [dict create]
foreach inst [$block getInsts] {
  if {[string match g_lane* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set beside $inst 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set beside [$iterm getInst] 1 }
  }
}

# taken sites of each row, as first site, end site and whether decap goes beside
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
  set taken($row) {}
}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles $box
    continue
  }
  if {![dict exists $rows_at [$box yMin]]} continue
  foreach row [dict get $rows_at [$box yMin]] {
    set x0 [lindex [$row getOrigin] 0]
    set first [expr {([$box xMin] - $x0) / $site_width}]
    if {$first < 0 || $first >= [$row getSiteCount]} continue
    lappend taken($row) [list $first [expr {([$box xMax] - $x0 + $site_width - 1) / $site_width}] [dict exists $beside $inst]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
foreach box $obstacles {
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set x1 [expr {$x0 + [$row getSiteCount] * $site_width}]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y0 + $site_height || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
    set end [expr {min([$row getSiteCount], ([$box xMax] - $x0 + $site_width - 1) / $site_width)}]
    lappend taken($row) [list $first $end 0]
  }
}

# Each gap next to such a cell is filled from that cell outwards, 8 before 4,
# for at most 18 sites (8.64 um). The rest of a wide gap stays free for the
# buffers of the clock balance and the hold repair, and for the plain fill.
set reach 18
set masters [list [[ord::get_db] findMaster sg13g2_decap_8] [[ord::get_db] findMaster sg13g2_decap_4]]
set placed [dict create sg13g2_decap_8 0 sg13g2_decap_4 0]
set count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  lappend taken($row) [list [$row getSiteCount] [$row getSiteCount] 0]
  set end 0
  set left 0
  foreach span [lsort -integer -index 0 $taken($row)] {
    lassign $span first last right
    set gap [expr {min($first - $end, $reach)}]
    if {$gap > 0 && ($left || $right)} {
      set site [expr {$left ? $end : $first}]
      foreach master $masters {
        set sites [expr {[$master getWidth] / $site_width}]
        while {$gap >= $sites} {
          if {!$left} { incr site -$sites }
          set inst [odb::dbInst_create $block $master decap_$count]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$x0 + $site * $site_width}] $y0
          $inst setPlacementStatus FIRM
          if {$left} { incr site $sites }
          incr gap -$sites
          incr count
          dict incr placed [$master getName]
        }
      }
    }
    if {$last >= $end} {
      set end $last
      set left $right
    }
  }
}
global_connect

# capacitance of each cell from an AC analysis of the kit's cell netlist with
# its typical models at 1.2 V, in fF
set femtofarads [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]
set total 0.0
dict for {name number} $placed {
  set total [expr {$total + $number * [dict get $femtofarads $name]}]
}
puts [format "decap: %d sg13g2_decap_8, %d sg13g2_decap_4, %.1f pF beside %d cells" \
  [dict get $placed sg13g2_decap_8] [dict get $placed sg13g2_decap_4] [expr {$total / 1000.0}] [dict size $beside]]
