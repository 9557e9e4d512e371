# deliberately bad: damages a copy of the stitched database for the checks to find
source flow/setup.tcl
read_db build/flow/3_2_scan_stitch.odb
set block [ord::get_db_block]

# a memory half a site off the grid, another turned to face the die edge
set moved [$block findInst {g_lane\[1\].u_lane.u_error_line.u_macro}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 240}] $y
set turned [$block findInst {g_lane\[4\].u_lane.u_error_line.u_macro}]
$turned setPlacementStatus PLACED
$turned setOrient R0

# one memory pushed into its neighbour, one past the core's edge
foreach {name dx dy} {{g_pair\[1\].u_coverage_port.u_store.u_macro} 0 -10000 {g_lane\[2\].u_lane.u_error_line.u_macro} 10000 0} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# the spine gap left open, a clock pin moved to the north edge
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dy] < 10000} { odb::dbBlockage_destroy $blockage }
}
foreach bpin [[$block findBTerm clk_axi] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set die [$block getDieArea]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer 1200000 [expr {[$die yMax] - 500}] 1200200 [$die yMax]
}

# a scan chain cut: one flop shifts in its own output again
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set shift [$inst findITerm SCD]
  if {[[$shift getNet] getBTerms] ne ""} continue
  $shift disconnect
  $shift connect [[$inst findITerm Q] getNet]
  break
}

# a cell off its supply
[[lindex [$block getInsts] 100] findITerm VDD] disconnect

file mkdir build/flow/cases
write_db build/flow/cases/damaged.odb
