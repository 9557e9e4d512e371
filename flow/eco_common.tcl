set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}
set frozen_registers {}
set in [open build/flow/synth/registers.tsv]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] source fate instance
  if {$fate eq "kept"} { dict set frozen_registers $source $instance }
}
close $in

# the patch netlist, written from the patched synthesis, and its new registers with their
# clock source and a register of release 1.3 on the same reset
set patch {}
proc patch_cell {name master kind pins} { lappend ::patch [list $name $master $kind $pins] }
source build/eco/flow/7_0_patch.tcl
set registers {}
foreach cell $patch {
  set kind [lindex $cell 2]
  if {[lindex $kind 0] eq "register"} { lappend registers [list [lindex $cell 0] [dict create {*}[lrange $kind 2 end]]] }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# a net's source through buffers and inverters
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [llength [[$driver getInst] getITerms]] > 4} { return $net }
    set net [$input getNet]
  }
}
# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
proc is_register {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]}
}

# leaves of a clock: nets that drive register clock pins and nothing else, found below
# the root through the tree's buffers but not through clock gates; a net that also
# drives a gate or a memory, which the tree clocks early, is no leaf
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set branch 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_register $iterm]} {
        incr sinks
      } elseif {[[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
        set branch 1
      } else {
        set other 1
      }
    }
    if {$sinks && !$branch && !$other} { lappend leaves $net }
  }
  return $leaves
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# the leaf of a register's clock that drives fewer than eight sinks, counting those
# already promised: the least loaded within 150 um, else the nearest
set leaf_reach [expr {150 * $dbu}]
set leaf_sets {}
set promised {}
proc clock_root {source} {
  lassign [dict get $source clock] kind name
  if {$kind eq "port"} { return [[$::block findBTerm $name] getNet] }
  return [[[find_inst $name] findITerm GCLK] getNet]
}
proc nearest_leaf {root x y} {
  if {![dict exists $::leaf_sets $root]} { dict set ::leaf_sets $root [leaves_below $root] }
  set best ""
  foreach leaf [dict get $::leaf_sets $root] {
    set count [expr {[sink_count $leaf] + ([dict exists $::promised $leaf] ? [dict get $::promised $leaf] : 0)}]
    if {$count >= 8} continue
    lassign [[[driver_of $leaf] getInst] getLocation] leaf_x leaf_y
    # the least loaded leaf within reach, then the nearest, since each added sink
    # delays the leaf's own sinks
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set cost [expr {$here > $::leaf_reach ? 1e12 + $here : $count * 1e9 + $here}]
    if {$best eq "" || $cost < $best_cost} { set best $leaf; set best_cost $cost }
  }
  if {$best eq ""} { error "no leaf below [$root getName] has room" }
  return $best
}
