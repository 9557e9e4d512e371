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

# findings of the constraint checks, each with the pins below it
proc setup_findings {args} {
  with_output_to_variable report { check_setup -verbose {*}$args }
  set findings {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[string match "  *" $line] && [llength $findings]} {
      lset findings end end+1 [string trim $line]
    } else {
      lappend findings [list $line]
    }
  }
  return $findings
}

# A spare flip-flop has its clock tied low until a metal fix joins it to a
# leaf, so it is left out of the unclocked registers while its clock and every
# other input are still on tie cells (drivers without inputs), and any other
# unclocked register fails. This runs first because the full check below stops
# a strict session on the data pins that such a register leaves untimed.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { return 0 }
    }
    return 1
  }
  return 0
}
proc idle_spare {pin} {
  if {![string match spare_*/* $pin]} { return 0 }
  set inst [$::block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![on_tie $iterm]} { return 0 }
  }
  return 1
}
set spares 0
set unclocked {}
foreach finding [setup_findings -no_clock] {
  lappend unclocked [lindex $finding 0]
  set others {}
  foreach pin [lrange $finding 1 end] {
    if {[idle_spare $pin]} { incr spares } else { lappend others $pin }
  }
  if {[llength $others] || [llength $finding] == 1} {
    fail "unclocked registers: [join [list "[lindex $finding 0] [llength $others] besides the spare flip-flops:" {*}$others] "\n  "]"
  }
}
puts "unclocked registers: $spares spare flip-flops left out, with the clock and every other input on tie cells until a metal fix uses them"

# every endpoint and port constrained, the unclocked registers judged above
foreach finding [setup_findings] {
  if {[lindex $finding 0] in $unclocked} continue
  fail "constraints: [join $finding "\n  "]"
}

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
