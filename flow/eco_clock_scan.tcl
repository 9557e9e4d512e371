# each new flip-flop on the nearest leaf of its clock with fewer than eight sinks
set touched_leaves {}
set promised {}
set flops {}
foreach entry $registers {
  lassign $entry name source
  set flop [find_inst $name]
  lappend flops [list $flop $source]
  lassign [$flop getLocation] x y
  set leaf [nearest_leaf [clock_root $source] $x $y]
  [$flop findITerm CLK] connect $leaf
  dict set touched_leaves [$leaf getName] [sink_count $leaf]
  puts [format "eco clock: %s on %s, %.1f um from its buffer" [$flop getName] [$leaf getName] \
    [expr {[distance $flop [[driver_of $leaf] getInst]] / double($dbu)}]]
}
dict for {leaf count} $touched_leaves { puts "eco clock: $leaf drives $count sinks" }

# Reset and scan enable from the nearest net of the same tree that drives fewer than
# eight loads, so that no tree net takes more loads than the tree builder gave any
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] ne "NULL"} { lappend scan_flops $inst }
}
set roots {}
proc cached_root {net} {
  if {![dict exists $::roots $net]} { dict set ::roots $net [root_of $net] }
  return [dict get $::roots $net]
}
proc nearest_tree_net {flop pin root} {
  set ::here $flop
  foreach inst [lsort -command {apply {{a b} { expr {[distance $a $::here] - [distance $b $::here]} }}} $::scan_flops] {
    if {$inst eq $flop} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [cached_root $net] ne $root} continue
    if {[sink_count $net] < 8} { return $net }
  }
  error "no $pin net of [$root getName] has room for [$flop getName]"
}
foreach entry $flops {
  lassign $entry flop source
  set partner [find_inst [dict get $frozen_registers [dict get $source reset]]]
  foreach pin {RESET_B SCE} {
    set net [nearest_tree_net $flop $pin [cached_root [[$partner findITerm $pin] getNet]]]
    [$flop findITerm $pin] connect $net
    puts [format "eco %s: %s on %s, %d loads" [string tolower $pin] [$flop getName] [$net getName] [sink_count $net]]
  }
}

# release 1.3's chain lengths, and the chain of a flip-flop found at its scan output port
set chain_lengths {}
set in [open build/flow/3_2_scan_stitch.log]
while {[gets $in line] >= 0} {
  if {[regexp {^scan chain ([0-7]): ([0-9]+) cells} $line -> chain length]} { dict set chain_lengths $chain $length }
}
close $in
if {[dict size $chain_lengths] != 8} { error "release 1.3's stitch log gives [dict size $chain_lengths] of 8 chains" }
proc chain_of {flop} {
  set pending [list [[$flop findITerm Q] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-7])\]$} [$bterm getName] -> chain]} { return $chain }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$cell getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        lappend pending [[$cell findITerm Q] getNet]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$cell findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_inv* $master]} {
        lappend pending [[$cell findITerm Y] getNet]
      }
    }
  }
  error "the scan path from [$flop getName] reaches no scan output"
}

# Scan: the new flip-flops of each clock in a chain of that clock, ahead of the nearest
# flip-flop of release 1.3 there, in an order by place that ends beside it
foreach clock {clk_core clk_axi} {
  set group {}
  foreach entry $flops {
    set flop [lindex $entry 0]
    if {[clock_port [[$flop findITerm CLK] getNet]] eq $clock} { lappend group $flop }
  }
  if {![llength $group]} continue
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $group]}]
  set middle_y [expr {$sum_y / [llength $group]}]
  set next ""
  foreach inst $scan_flops {
    if {[lsearch -exact $group $inst] >= 0 || [lsearch -exact [lmap entry $flops { lindex $entry 0 }] $inst] >= 0} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
    lassign [$inst getLocation] x y
    set here [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$next eq "" || $here < $next_distance} { set next $inst; set next_distance $here }
  }
  set order {}
  set from $next
  while {[llength $group]} {
    set group [lsort -command {apply {{a b} { expr {[distance $a $::from] - [distance $b $::from]} }}} $group]
    set from [lindex $group 0]
    set order [linsert $order 0 $from]
    set group [lrange $group 1 end]
  }
  set shift_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  foreach flop $order {
    [$flop findITerm SCD] connect $shift_in
    set shift_in [[$flop findITerm Q] getNet]
  }
  [$next findITerm SCD] connect $shift_in
  set chain [chain_of $next]
  dict incr chain_lengths $chain [llength $order]
  puts "eco scan: [llength $order] $clock flip-flops in chain $chain, ahead of [$next getName]"
}

# the chain lengths as now stitched, for the scan shift check
set out [open build/eco/flow/7_3_eco_scan_chains.log w]
dict for {chain length} $chain_lengths { puts $out "scan chain $chain: $length cells" }
close $out

write_db build/eco/flow/7_3_eco_clock_scan.odb
