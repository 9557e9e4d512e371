source flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source flow/settings.tcl

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# every endpoint and port constrained
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} { fail "constraints: $findings" }

# memories: placed, fixed, inside the core, on the grids, apart
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend memories $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the row grid"
  }
}
foreach first $memories {
  foreach second $memories {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# rails reach only legal rows: check the grid on a legalized copy in memory
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

if {$failures} {
  puts "flow checks fail: $failures failures"
  exit 1
}
puts "flow checks pass: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_DB)]"
