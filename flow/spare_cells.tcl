set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# one group in three rows, each input on a tie of its own group; no tie
# takes more than 8 loads, the fanout limit of the libraries. The flops'
# clocks are tied low too, so they draw no clock power, and the flow check
# leaves them out of the unclocked registers while every input is on a tie.
set spare_rows {
  {flop_0 sg13g2_sdfrbp_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 tielo_0 sg13g2_tielo}
  {flop_1 sg13g2_sdfrbp_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 tielo_1 sg13g2_tielo}
  {inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 xor2_0 sg13g2_xor2_1 aoi21_0 sg13g2_a21oi_1
   mux2_0 sg13g2_mux2_1 buf4_0 sg13g2_buf_4 tielo_2 sg13g2_tielo tiehi_0 sg13g2_tiehi}
}
set spare_ties {
  tielo_0/L_LO {flop_0/CLK flop_0/D flop_0/SCD flop_0/SCE nand2_0/A nand2_0/B nand2_1/A nand2_1/B}
  tielo_1/L_LO {flop_1/CLK flop_1/D flop_1/SCD flop_1/SCE nor2_0/A nor2_0/B nor2_1/A nor2_1/B}
  tielo_2/L_LO {inv_0/A inv_1/A xor2_0/A xor2_0/B aoi21_0/A1 aoi21_0/A2 aoi21_0/B1 mux2_0/A0}
  tiehi_0/L_HI {flop_0/RESET_B flop_1/RESET_B mux2_0/A1 mux2_0/S buf4_0/A}
}
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach {kind master} $row { incr width [[$db findMaster $master] getWidth] }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_rows] * $row_height}]

# rows by height, and what a group must keep clear of
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set memories {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isPlaced]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the rails' via stacks fill Metal2 to Metal5 under every TopMetal1 strap,
# so the groups stand between straps, where a later fix in the metal layers
# reaches their pins
set strap_margin [expr {round(4.0 * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" || [$wire getDX] > [$wire getDY]} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set slots {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set west_edge [expr {[lindex $left 1] + $strap_margin}]
  set east_edge [expr {[lindex $right 0] - $strap_margin}]
  if {$east_edge - $west_edge < $group_width} continue
  set x [expr {($west_edge + $east_edge - $group_width) / 2}]
  lappend slots [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
}

# the gaps west and east of the spine, over the span of each edge's pins
set spine {}
foreach inst $memories {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $row_height || [$core yMax] - [$box yMax] < $row_height} continue
  lappend spine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spine_west [tcl::mathfunc::min {*}[lmap box $spine { lindex $box 0 }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $spine { lindex $box 2 }]]
set spine_low [tcl::mathfunc::min {*}[lmap box $spine { lindex $box 1 }]]
set spine_high [tcl::mathfunc::max {*}[lmap box $spine { lindex $box 3 }]]
foreach side {west east} {
  set low($side) $spine_low
  set high($side) $spine_high
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else continue
  set low($side) [expr {min($low($side), [$box yMin])}]
  set high($side) [expr {max($high($side), [$box yMax])}]
}
set regions [list \
  west [list [$core xMin] $low(west) $spine_west $high(west)] 150 \
  east [list $spine_east $low(east) [$core xMax] $high(east)] 150 \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 200]
set gaps [list [lindex $regions 1] [lindex $regions 4]]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# row length inside a tile, less keep-outs, memories and, in the core, the gaps
proc free_rows {tile skip} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  lassign $tile x1 y1 x2 y2
  dict for {y segments} $::rows {
    if {$y < $y1 || $y + $::row_height > $y2} continue
    foreach segment $segments {
      set spans [list [list [expr {max($x1, [lindex $segment 0])}] [expr {min($x2, [lindex $segment 1])}]]]
      foreach box [concat $::obstacles $skip] {
        if {[lindex $box 1] >= $y + $::row_height || [lindex $box 3] <= $y} continue
        set cut {}
        foreach span $spans {
          lassign $span a b
          if {[lindex $box 0] > $a} { lappend cut [list $a [expr {min($b, [lindex $box 0])}]] }
          if {[lindex $box 2] < $b} { lappend cut [list [expr {max($a, [lindex $box 2])}] $b] }
        }
        set spans $cut
      }
      foreach span $spans {
        lassign $span a b
        if {$b <= $a} continue
        set area [expr {$area + double($b - $a) * $::row_height}]
        set sum_x [expr {$sum_x + double($b - $a) * $::row_height * ($a + $b) / 2}]
        set sum_y [expr {$sum_y + double($b - $a) * $::row_height * ($y + $::row_height / 2.0)}]
      }
    }
  }
  if {$area == 0} { return {} }
  list $area [expr {$sum_x / $area}] [expr {$sum_y / $area}]
}

# a group's place: three rows under it, clear of everything placed
proc fits {x y skip} {
  set box [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
  for {set k 0} {$k < [llength $::spare_rows]} {incr k} {
    set row_y [expr {$y + $k * $::row_height}]
    if {![dict exists $::rows $row_y]} { return 0 }
    set covered 0
    foreach segment [dict get $::rows $row_y] {
      if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x + $::group_width} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  foreach other [concat $::obstacles $skip] { if {[overlaps $box $other]} { return 0 } }
  return 1
}

set groups {}
foreach {region box pitch} $regions {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, round(double($x2 - $x1) / ($pitch * $dbu)))}]
  set tile_rows [expr {max(1, round(double($y2 - $y1) / ($pitch * $dbu)))}]
  set tile_width [expr {($x2 - $x1) / double($columns)}]
  set tile_height [expr {($y2 - $y1) / double($tile_rows)}]
  for {set r 0} {$r < $tile_rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set tile [list [expr {$x1 + $c * $tile_width}] [expr {$y1 + $r * $tile_height}] \
        [expr {$x1 + ($c + 1) * $tile_width}] [expr {$y1 + ($r + 1) * $tile_height}]]
      set skip [expr {$region eq "core" ? $gaps : {}}]
      set free [free_rows $tile $skip]

      # a tile that is mostly memory leaves its cells to the groups around it
      if {![llength $free] || [lindex $free 0] < 0.25 * $tile_width * $tile_height} continue
      lassign $free area centre_x centre_y
      set candidates {}
      foreach x $slots {
        if {$x < [lindex $tile 0] || $x + $group_width > [lindex $tile 2]} continue
        foreach y [dict keys $rows] {
          if {$y < [lindex $tile 1] || $y + $group_height > [lindex $tile 3]} continue
          lappend candidates [list [expr {hypot($x + $group_width / 2 - $centre_x, $y + $group_height / 2 - $centre_y)}] $x $y]
        }
      }
      set best {}
      foreach candidate [lsort -real -index 0 $candidates] {
        if {[fits {*}[lrange $candidate 1 2] $skip]} {
          set best $candidate
          break
        }
      }
      if {![llength $best]} {
        puts "spare cells: no place in $region tile $r $c"
        continue
      }
      lassign $best distance x y
      set name [expr {$region eq "core" ? "spare_${r}_${c}" : "spare_${region}_${r}_${c}"}]
      lappend groups [list $name $region $x $y]
      lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    }
  }
}

# cells, ties and tie nets; outputs stay open
set cells 0
set area 0
foreach group $groups {
  lassign $group name region x y
  set members {}
  set row_y $y
  foreach row $spare_rows {
    foreach segment [dict get $rows $row_y] {
      if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x + $group_width} { set orient [lindex $segment 2] }
    }
    set cell_x $x
    foreach {kind master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set members $kind $inst
      incr cell_x [$master getWidth]
      incr cells
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    incr row_y $row_height
  }
  dict for {tie loads} $spare_ties {
    lassign [split $tie /] kind pin
    set net [odb::dbNet_create $block ${name}_[string map {tielo low tiehi high} $kind]]
    [[dict get $members $kind] findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] kind pin
      [[dict get $members $kind] findITerm $pin] connect $net
    }
  }
}
global_connect

# kept from repair and from the tie split, which would give every input a tie of its own
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
  }
}

# summary, and the farthest row from a group on a 20 um raster
set others 0
set other_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  incr others
  set other_area [expr {$other_area + [$master getWidth] * [$master getHeight]}]
}
set micron2 [expr {double($dbu) * $dbu}]
puts [format "spare cells: %d groups, %d cells (%.1f%% of %d), %.0f um2 (%.1f%% of the cell area)" \
  [llength $groups] $cells [expr {100.0 * $cells / ($cells + $others)}] [expr {$cells + $others}] \
  [expr {$area / $micron2}] [expr {100.0 * $area / ($area + $other_area)}]]
set count {west 0 east 0 core 0}
foreach group $groups { dict incr count [lindex $group 1] }
puts "spare groups by region: west gap [dict get $count west], east gap [dict get $count east], core [dict get $count core]"
set step [expr {20 * $dbu}]
set farthest {0 0 0}
dict for {y segments} $rows {
  if {($y - [$core yMin]) % (5 * $row_height)} continue
  foreach segment $segments {
    for {set x [lindex $segment 0]} {$x < [lindex $segment 1]} {incr x $step} {
      set nearest Inf
      foreach group $groups {
        set distance [expr {hypot([lindex $group 2] + $group_width / 2 - $x, [lindex $group 3] + $group_height / 2 - $y)}]
        set nearest [expr {min($nearest, $distance)}]
      }
      if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
    }
  }
}
puts [format "spare cells: farthest row site %.0f um from a group, at %.1f %.1f" \
  [expr {[lindex $farthest 0] / $dbu}] [expr {[lindex $farthest 1] / double($dbu)}] [expr {[lindex $farthest 2] / double($dbu)}]]
