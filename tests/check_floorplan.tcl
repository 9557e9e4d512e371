source flow/setup.tcl
read_db $::env(CHECK_DB)
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr ::failures }
}
proc microns {value} { expr {double($value) / $::dbu} }
proc inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# outline and utilization
set width [microns [$core dx]]
set height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the outline is the RTL freeze's, set at 56% starting utilization; the bank
# gates of release 1.2 removed the hold multiplexers, so its cells fill less of it
result [expr {abs($width - 2642.88) < 0.01 && abs($height - 1765.26) < 0.01}] \
  [format "core %.2f x %.2f um, the outline of the RTL freeze (2642.88 x 1765.26)" $width $height]
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
result [expr {$utilization >= 53 && $utilization <= 62}] [format "utilization %.1f%% (53 to 62)" $utilization]
set aspect [expr {$width / $height}]
result [expr {$aspect >= 1.45 && $aspect <= 1.55}] [format "core %.1f x %.1f um, aspect %.2f (1.45 to 1.55)" $width $height $aspect]
result [expr {[llength $memories] == 10}] "[llength $memories] memories (10)"

# each memory's pin edge, from its signal pins as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} { dict set sides south 1 } elseif {[$pin yMax] == [$box yMax]} { dict set sides north 1 } else { dict set sides other 1 }
  }
  return [dict keys $sides]
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc blocked {x1 y1 x2 y2} {
  foreach box $::blockages {
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
  }
  return 0
}
set keepout [expr {round(10.0 * $dbu)}]
set reach [expr {round(30.0 * $dbu)}]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side ni {north south}} {
    result 0 "$name has pins on $side"
    continue
  }
  set edge [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
  set step [expr {$side eq "north" ? 1 : -1}]
  set far [expr {$edge + $step * $keepout}]

  # keep-out along the pin edge, and no cell in it
  set low [expr {min($edge, $far)}]
  set high [expr {max($edge, $far)}]
  result [blocked [$box xMin] $low [$box xMax] $high] "$name keeps 10 um clear at its $side pin edge"

  # pins face the logic: 30 um out from the middle of the edge lies in the core, in no memory
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$edge + $step * $reach}]
  set free [inside $core $x $y]
  foreach other $memories { if {[inside [$other getBBox] $x $y]} { set free 0 } }

  # and its back lies on the core's edge or against its partner in the spine
  set back [expr {$side eq "north" ? [$box yMin] : [$box yMax]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set backed [expr {abs($back - [$core yMin]) < $row_height || abs($back - [$core yMax]) < $row_height}]
  foreach other $memories {
    set facing [$other getBBox]
    if {$other eq $inst || [$facing xMin] >= [$box xMax] || [$box xMin] >= [$facing xMax]} continue
    set distance [expr {$side eq "north" ? $back - [$facing yMax] : [$facing yMin] - $back}]
    if {$distance > 0 && $distance <= 20 * $dbu} { set backed 1 }
  }
  result [expr {$free && $backed}] "$name ([$inst getOrient]) faces $side into a logic band, its back to [expr {$backed ? {the edge or the spine} : {logic}}]"
}
# rows keep 4.32 um from a memory's sides and 4.0 um from its top and bottom,
# where its NWell would otherwise face the cells' wells
set side_halo [expr {round(4.32 * $dbu)}]
set end_halo [expr {round(4.0 * $dbu)}]
set close_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $memories {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $side_halo && [$box xMax] > [$macro xMin] - $side_halo
        && [$box yMin] < [$macro yMax] + $end_halo && [$box yMax] > [$macro yMin] - $end_halo} {
      incr close_rows
    }
  }
}
result [expr {$close_rows == 0}] "$close_rows rows closer to a memory than 4.32 um at its sides or 4.0 um at its ends"

# cells legalized in memory, as detailed placement will leave them
detailed_placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [$inst getLocation] x y
  foreach box $blockages {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      result 0 "[$inst getName] is placed in a keep-out"
      break
    }
  }
}

# spine: memories stacked back to back stand 2 um apart under a blockage
set spine_pairs 0
foreach lower $memories {
  foreach upper $memories {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[pin_side $lower] ne "south" || [pin_side $upper] ne "north"} continue
    if {[$b yMin] < [$a yMax] || [$b xMin] >= [$a xMax] || [$a xMin] >= [$b xMax]} continue
    if {[$b yMin] - [$a yMax] > 20 * $dbu} continue
    incr spine_pairs
    set gap [microns [expr {[$b yMin] - [$a yMax]}]]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    result [expr {$gap >= 2.0 && [blocked $x1 [$a yMax] $x2 [$b yMin]]}] \
      [format "spine gap %.2f um under a blockage between %s and %s" $gap [$lower getName] [$upper getName]]
  }
}
result [expr {$spine_pairs == 2}] "$spine_pairs back-to-back spine pairs (2)"

# pins by side
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {s_axis_* west s_axi_* west m_axis_* east clk_* south rst_* south scan_* south test_mode south}
set south_memories [lmap inst $memories { expr {[[$inst getBBox] yMin] == [$core yMin] ? $inst : [continue]} }]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set wanted ""
  dict for {pattern side} $sides { if {[string match $pattern $name]} { set wanted $side; break } }
  set side [port_side $bterm]
  if {$side ne $wanted} { lappend misplaced "$name $side" ; continue }
  if {$side eq "south"} {
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    foreach inst $south_memories {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend misplaced "$name under a memory" }
    }
  }
}
result [expr {![llength $misplaced]}] "pins by side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# layers: signals up to Metal5, supplies on Metal1, Metal4, Metal5 and TopMetal1, nothing on TopMetal2
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
result [expr {[$block getMaxRoutingLayer] == $metal5 && [$block getMinRoutingLayer] >= 1}] \
  "signal layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set supply_layers [[$wire getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set allowed {Metal1 Metal4 Metal5 TopMetal1}
result [expr {[llength $supply_layers] && ![llength [lmap layer $supply_layers { expr {$layer in $allowed ? [continue] : $layer} }]]}] \
  "supply wires on $supply_layers"
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set pin_layers [$bterm getSigType] [[$box getTechLayer] getName] 1 }
  }
}
result [expr {[dict keys [dict get $pin_layers POWER]] eq "TopMetal1" && [dict keys [dict get $pin_layers GROUND]] eq "TopMetal1"}] \
  "supply pins on [lsort -unique [concat [dict keys [dict get $pin_layers POWER]] [dict keys [dict get $pin_layers GROUND]]]]"
result [expr {"TopMetal2" ni [dict keys [dict get $pin_layers SIGNAL]] && "TopMetal2" ni $supply_layers}] "nothing on TopMetal2"

# scan chains, traced from scan_in to scan_out
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {A CLK} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}
# the next element of a chain on this net: a scan input, a lockup latch, or
# scan_out, also behind buffers, delay cells and inverter pairs that repairs put in
proc next_in_chain {net port {depth 0}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return port }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $cell eq "sg13g2_dllrq_1")} { return $iterm }
  }
  if {$depth > 12} { return "" }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell] || [[$iterm getMTerm] getName] ne "A"} continue
    set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
    set found [next_in_chain [$output getNet] $port [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_cells }
}
set stitched 0
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set clocks {}
  set changes 0
  set latches 0
  set count 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_in_chain $net scan_out\[$k\]]
    if {$next eq "port"} { set ended 1; break }
    if {$next eq ""} break
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {[llength $clocks] && [lindex $clocks end] ne $clock} { incr changes }
    lappend clocks $clock
    set last $inst
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  set clock_set [lsort -unique $clocks]
  set synchronizer_end [expr {$last ne "" && [source_port [[$last findITerm D] getNet]] in {rst_core_n rst_axi_n}}]
  result [expr {$ended && $latches == $changes && !$synchronizer_end}] \
    "scan chain $k: $count cells on $clock_set, $changes clock changes, $latches lockup latches, ends [expr {$ended ? "at scan_out\[$k\]" : "nowhere"}][expr {$synchronizer_end ? " on a synchronizer's first stage" : ""}]"
  incr stitched $count
  lappend lengths $count
  set chain_clocks($k) $clock_set
}
result [expr {$stitched == $scan_cells}] "$stitched of $scan_cells scan cells in chains"
set core_chains [lrange $lengths 0 6]
result [expr {[tcl::mathfunc::max {*}$core_chains] - [tcl::mathfunc::min {*}$core_chains] <= 1
  && [lsearch -not -exact [lmap k {0 1 2 3 4 5 6} { set chain_clocks($k) }] clk_core] < 0
  && "clk_axi" in $chain_clocks(7)}] "chains 0 to 6 on clk_core alone, balanced ($core_chains); chain 7 on $chain_clocks(7) ([lindex $lengths 7])"

# after repair, scan_en reaches every SE pin through a tree of buffers, inverters
# and the hold repair's delay cells, and the test enable of every bank gate; the
# lane, unpacker and packer gates take test_mode
if {[info exists ::env(CHECK_PLACED)]} {
  set bank_gates 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && ![string match *u_clock_gate.u_cell [$inst getName]]} {
      incr bank_gates
    }
  }
  set nets [list [[$block findBTerm scan_en] getNet]]
  set sinks 0
  set gate_sinks 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
      } elseif {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        incr gate_sinks
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  result [expr {$sinks == $scan_cells && $gate_sinks == $bank_gates && $widest <= 8}] \
    "scan_en reaches $sinks of $scan_cells SCE pins and $gate_sinks of $bank_gates bank gates, at most $widest loads a net (8)"
}

if {$failures} {
  puts "floorplan check fails: $failures failures"
  exit 1
}
puts "floorplan check passes"
