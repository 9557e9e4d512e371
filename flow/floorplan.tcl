source flow/setup.tcl
read_verilog build/flow/synth/halftone_engine.v
link_design halftone_engine
read_sdc [dict get $flow_constraints func]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set site_width 0.48
set row_height 3.78

# area as placed: every flop at the size of the scan flop that replaces it
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $flop_masters} { set master $scan_flop }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# memories, found by master and instance name
set line_memory RM_IHPSG13_1P_512x64_c2_bm_bist
set mask_memory RM_IHPSG13_1P_256x64_c2_bm_bist
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $line_memory && [regexp {^g_lane\[(\d)\]\.u_lane\.u_error_line\.u_macro$} $name -> lane]} {
    set error_line($lane) $inst
  } elseif {$master eq $line_memory && [regexp {^g_pair\[(\d)\]\.u_coverage_port\.u_store\.u_macro$} $name -> pair]} {
    set coverage($pair) $inst
  } elseif {$master eq $mask_memory && [regexp {^u_mask_reader\.u_store\.u_macro$} $name]} {
    set mask $inst
  }
}
if {[array size error_line] != 6 || [array size coverage] != 3 || ![info exists mask]} {
  error "found [array size error_line] error lines, [array size coverage] coverage stores and [info exists mask] mask tile"
}

set memory_width [microns [[$db findMaster $line_memory] getWidth]]
set line_height [microns [[$db findMaster $line_memory] getHeight]]
set mask_height [microns [[$db findMaster $mask_memory] getHeight]]
proc on_sites {value} { expr {ceil($value / $::site_width - 1e-6) * $::site_width} }
proc on_rows {value} { expr {ceil($value / $::row_height - 1e-6) * $::row_height} }

# rows end this far from the memories: their NWell reaches every edge, and the
# cells' wells must leave 3.2 um of PWell to it (NBL.c, NBL.d, NW.b1)
set row_halo_x [expr {9 * $site_width}]
set row_halo_y 4.0

# TopMetal1 straps, as the power grid lays them, both nets on one pitch
set strap_step [expr {$strap_pitch / 2}]
set strap_clearance [expr {$strap_width / 2 + 4.0}]
proc strap_distance {x} {
  set phase [expr {fmod($x - $::strap_offset, $::strap_step)}]
  if {$phase < 0} { set phase [expr {$phase + $::strap_step}] }
  expr {min($phase, $::strap_step - $phase)}
}
# the rails that end beside a memory inside the core must stand clear of every
# strap, which could not reach them with a via; step the memory along the sites until both do
proc clear_of_straps {x} {
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $::site_width}] [expr {$x - $step * $::site_width}]] {
      if {$candidate < 0 || $candidate + $::memory_width > $::core_width} continue
      set ok 1
      foreach edge [list [expr {$candidate - $::row_halo_x}] [expr {$candidate + $::memory_width + $::row_halo_x}]] {
        if {$edge > 1e-6 && $edge < $::core_width - 1e-6 && [strap_distance $edge] < $::strap_clearance} { set ok 0 }
      }
      if {$ok} { return $candidate }
    }
  }
  error "no place clear of the straps near $x"
}

# outline of the RTL freeze, from its synthesized cells at scan-flop size and
# the memories at 56% starting utilization and an aspect of 1.5; later releases
# keep it, so that the chip's floorplan, pins and memories stay where they are
set freeze_cell_area 1162865.29
set utilization 0.56
set aspect 1.5
set core_target [expr {($freeze_cell_area + $macro_area) / $utilization}]
puts [format "cells %.1f um2 at scan-flop size, %.1f um2 at the RTL freeze" $cell_area $freeze_cell_area]
set core_width [on_sites [expr {sqrt($core_target * $aspect)}]]

proc east_column {} {
  expr {floor(($::core_width - $::memory_width) / $::site_width + 1e-6) * $::site_width}
}
# the memories flush with the west and east edges can't step, so the width does
while {[strap_distance [expr {[east_column] - $row_halo_x}]] < $strap_clearance} {
  set core_width [expr {$core_width + $site_width}]
}
set target_height [expr {$core_target / $core_width}]
if {[strap_distance [expr {$memory_width + $row_halo_x}]] < $strap_clearance} {
  error "the rails east of the west edge column end under a strap"
}

# edge rows: three memories each, flush with the west and east edges, the width
# left over shared by the two gaps; the clock and scan pins use the west gap in the south row
set edge_gap [expr {($core_width - 3 * $memory_width) / 2}]
set edge_column(0) 0.0
set edge_column(1) [clear_of_straps [on_sites [expr {$memory_width + $edge_gap}]]]
set edge_column(2) [east_column]
if {$edge_column(1) - $memory_width < 25.0} {
  error "the south row's clock and scan gap is under 25 um"
}

# spine: two columns with equal gaps west, between and east
set spine_space [expr {($core_width - 2 * $memory_width) / 3}]
set spine_column(0) [clear_of_straps [on_sites $spine_space]]
set spine_column(1) [clear_of_straps [on_sites [expr {$spine_column(0) + $memory_width + $spine_space}]]]

# the spine's back edges stand apart, since Metal2 and NWell reach them
set spine_gap 2.0
set spine_pitch [on_rows [expr {$line_height + $spine_gap}]]
set mask_offset [expr {floor(($line_height - $mask_height) / $row_height) * $row_height}]

# the two logic bands share the height that the memory rows leave
set fixed_height [expr {4 * $line_height + ($spine_pitch - $line_height)}]
set band [expr {($target_height - $fixed_height) / 2}]
set spine_low [on_rows [expr {$line_height + $band}]]
set spine_high [expr {$spine_low + $spine_pitch}]
set north_row [on_rows [expr {$spine_high + $line_height + $band}]]
set core_height [on_rows [expr {$north_row + $line_height}]]

set margin_x [expr {10 * $site_width}]
set margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# memory placement, pins toward the logic bands
proc place_memory {inst x y orientation} {
  set x [expr {round(($x + $::margin_x) * $::dbu)}]
  set y [expr {round(($y + $::margin_y) * $::dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
foreach lane {0 1 2} column {0 1 2} {
  place_memory $error_line($lane) $edge_column($column) $north_row R0
}
foreach lane {5 4 3} column {0 1 2} {
  place_memory $error_line($lane) $edge_column($column) 0.0 MX
}
place_memory $coverage(0) $spine_column(0) $spine_high MX
place_memory $coverage(1) $spine_column(1) $spine_high MX
place_memory $coverage(2) $spine_column(0) $spine_low R0
place_memory $mask $spine_column(1) [expr {$spine_low + $mask_offset}] R0

# rows stop short of the memories, so no rail lies on their Metal1
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# keep-outs: pin edges and the spine gap
set keepout [expr {3 * $row_height}]
proc block_placement {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block \
    [expr {round(($x1 + $::margin_x) * $::dbu)}] [expr {round(($y1 + $::margin_y) * $::dbu)}] \
    [expr {round(($x2 + $::margin_x) * $::dbu)}] [expr {round(($y2 + $::margin_y) * $::dbu)}]
}
foreach column {0 1 2} {
  set x $edge_column($column)
  block_placement $x [expr {$north_row - $keepout}] [expr {$x + $memory_width}] $north_row
  block_placement $x $line_height [expr {$x + $memory_width}] [expr {$line_height + $keepout}]
}
set row_bottom(0) $spine_low
set row_bottom(1) [expr {$spine_low + $mask_offset}]
foreach column {0 1} {
  set x $spine_column($column)
  set top [expr {$spine_high + $line_height}]
  block_placement $x $top [expr {$x + $memory_width}] [expr {$top + $keepout}]
  block_placement $x [expr {$row_bottom($column) - $keepout}] [expr {$x + $memory_width}] $row_bottom($column)
  block_placement $x [expr {$spine_low + $line_height}] [expr {$x + $memory_width}] $spine_high
}
set mask_top [expr {$spine_low + $mask_offset + $mask_height}]
block_placement $spine_column(1) $mask_top [expr {$spine_column(1) + $memory_width}] $spine_high

# pins where release 1.1 placed them, since the chip's floorplan is built around
# them: contone and AXI4-Lite west, drop output east, clocks, resets and scan in
# the south gap between E5 and E4
source flow/pins.tcl

set core_area [expr {$core_width * $core_height}]
set report [open build/flow/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "cells %.0f um2 (flops counted as scan flops), memories %.0f um2" $cell_area $macro_area]
puts $report [format "starting utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "edge columns %.2f %.2f %.2f, gaps %.2f and %.2f" $edge_column(0) $edge_column(1) $edge_column(2) \
  [expr {$edge_column(1) - $memory_width}] [expr {$edge_column(2) - $edge_column(1) - $memory_width}]]
puts $report [format "spine columns %.2f %.2f, west %.2f middle %.2f east %.2f" $spine_column(0) $spine_column(1) \
  $spine_column(0) [expr {$spine_column(1) - $spine_column(0) - $memory_width}] [expr {$core_width - $spine_column(1) - $memory_width}]]
puts $report [format "rows in core coordinates: south 0, spine %.2f and %.2f (gap %.2f), north %.2f; bands %.2f and %.2f" \
  $spine_low $spine_high [expr {$spine_pitch - $line_height}] $north_row \
  [expr {$spine_low - $line_height}] [expr {$north_row - $spine_high - $line_height}]]
puts $report "memories in die coordinates (core origin at $margin_x $margin_y)"
foreach inst [concat [array get error_line] [array get coverage]] {
  if {[string is integer $inst]} continue
  set box [$inst getBBox]
  puts $report [format "%-45s %s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set box [$mask getBBox]
puts $report [format "%-45s %s %9.3f %9.3f" [$mask getName] [$mask getOrient] [microns [$box xMin]] [microns [$box yMin]]]
close $report

write_db build/flow/2_1_floorplan.odb
write_def build/flow/2_1_floorplan.def
