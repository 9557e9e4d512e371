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

# release 1.3's chain lengths, and the chain of every scan flip-flop, traced from its
# scan input through scan data pins, buffers, inverters and the lockup latch
set chain_lengths {}
set in [open build/flow/3_2_scan_stitch.log]
while {[gets $in line] >= 0} {
  if {[regexp {^scan chain ([0-7]): ([0-9]+) cells} $line -> chain length]} { dict set chain_lengths $chain $length }
}
close $in
if {[dict size $chain_lengths] != 8} { error "release 1.3's stitch log gives [dict size $chain_lengths] of 8 chains" }
set chain_of {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pending [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$cell getMaster] getName]
      if {$pin eq "SCD"} {
        dict set chain_of $cell $chain
        lappend pending [[$cell findITerm Q] getNet]
      } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
        lappend pending [[$cell findITerm Q] getNet]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$cell findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_inv* $master]} {
        lappend pending [[$cell findITerm Y] getNet]
      }
    }
  }
}

# The new clk_core flip-flops are spread over the seven clk_core chains in groups by
# place, so that those chains stay within one flip-flop of each other as release 1.3
# has them, and the clk_axi one joins the clk_axi part of chain 7. Each group goes ahead
# of the nearest flip-flop of the nearest chain still free, in an order that ends beside it.
proc centroid {cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
proc stitch_ahead {group next} {
  set order {}
  set ::from $next
  while {[llength $group]} {
    set group [lsort -command {apply {{a b} { expr {[distance $a $::from] - [distance $b $::from]} }}} $group]
    set ::from [lindex $group 0]
    set order [linsert $order 0 $::from]
    set group [lrange $group 1 end]
  }
  set shift_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  foreach flop $order {
    [$flop findITerm SCD] connect $shift_in
    set shift_in [[$flop findITerm Q] getNet]
  }
  [$next findITerm SCD] connect $shift_in
}
proc clock_source_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
}
set core {}
set axi {}
foreach entry $flops {
  set flop [lindex $entry 0]
  if {[clock_port [[$flop findITerm CLK] getNet]] eq "clk_axi"} { lappend axi $flop } else { lappend core $flop }
}
# groups along a path through the new flip-flops, nearest neighbour first
set path {}
set rest $core
set ::from [lindex [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $rest] 0]
while {[llength $rest]} {
  set rest [lsort -command {apply {{a b} { expr {[distance $a $::from] - [distance $b $::from]} }}} $rest]
  set ::from [lindex $rest 0]
  lappend path $::from
  set rest [lrange $rest 1 end]
}
set groups {}
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set size [expr {([llength $path] - $start) / (7 - $chain)}]
  if {$size} { lappend groups [lrange $path $start [expr {$start + $size - 1}]] }
  incr start $size
}
set groups [lmap group $groups { lreverse $group }]
set free {0 1 2 3 4 5 6}
foreach group [concat $groups [list $axi]] {
  if {![llength $group]} continue
  lassign [centroid $group] middle_x middle_y
  set chains [expr {[lsearch -exact $axi [lindex $group 0]] >= 0 ? {7} : $free}]
  # a flip-flop on the group's own clock tree first, so that the clocks at both ends of
  # each new scan link arrive together
  set source [clock_source_of [lindex $group 0]]
  set next ""
  dict for {inst chain} $chain_of {
    if {$chain ni $chains} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne [clock_port [[[lindex $group 0] findITerm CLK] getNet]]} continue
    lassign [$inst getLocation] x y
    set here [expr {abs($x - $middle_x) + abs($y - $middle_y) + ([clock_source_of $inst] eq $source ? 0 : 1e9)}]
    if {$next eq "" || $here < $next_distance} { set next $inst; set next_distance $here; set next_chain $chain }
  }
  stitch_ahead $group $next
  set free [lsearch -all -inline -not -exact $free $next_chain]
  dict incr chain_lengths $next_chain [llength $group]
  puts "eco scan: [llength $group] flip-flops in chain $next_chain, ahead of [$next getName]"
}

# the chain lengths as now stitched, for the scan shift check
set out [open build/eco/flow/7_3_eco_scan_chains.log w]
dict for {chain length} $chain_lengths { puts $out "scan chain $chain: $length cells" }
close $out

write_db build/eco/flow/7_3_eco_clock_scan.odb
