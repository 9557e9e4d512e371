source flow/setup.tcl
read_db build/flow/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set asynchronous_inputs {rst_core_n rst_axi_n}

# the port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# scan cells by clock; a synchronizer's stages stay together, first stage first
set cells {clk_core {} clk_axi {}}
set follower {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core clk_axi}} { error "[$inst getName] is clocked from '$clock'" }
  if {[source_port [[$inst findITerm D] getNet]] in $asynchronous_inputs} {
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} { set next [$iterm getInst] }
    }
    if {$next eq ""} { error "synchronizer stage [$inst getName] feeds no flop" }
    dict set follower $inst $next
  }
  dict lappend cells $clock $inst
}
set followers [dict values $follower]

# serpentine order in horizontal stripes, so that neighbours in a chain are neighbours on the die
set stripe [expr {50 * [$block getDbUnitsPerMicron]}]
proc by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
proc in_order {insts} {
  set ordered {}
  foreach inst [by_location $insts] {
    if {$inst in $::followers} continue
    lappend ordered $inst
    if {[dict exists $::follower $inst]} { lappend ordered [dict get $::follower $inst] }
  }
  return $ordered
}
set core [in_order [dict get $cells clk_core]]
set axi [in_order [dict get $cells clk_axi]]

# eight chains of equal length: the last holds every clk_axi cell, topped up with clk_core cells ahead of them
set total [expr {[llength $core] + [llength $axi]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
set shared [expr {max(0, $length - [llength $axi])}]
set per_chain [expr {([llength $core] - $shared + $chain_count - 2) / ($chain_count - 1)}]
for {set k 0} {$k < $chain_count - 1} {incr k} {
  set chain($k) [lrange $core [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
}
set chain(7) [lrange $core [expr {($chain_count - 1) * $per_chain}] end]
set lockup_after [lindex $chain(7) end]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
# the tie that held scan_out low goes, with the buffer that carried it
proc drop_unread {inst} {
  if {![regexp {^sg13g2_(buf_[0-9]+|tielo|tiehi)$} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *SIGNAL [$iterm getSigType]]} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { drop_unread [$iterm getInst] }
    }
  }
}
proc shift_from {inst net} {
  set pin [$inst findITerm SCD]
  $pin disconnect
  $pin connect $net
}

# a flop's output drives the next one's SCD, and a buffer drives scan_out in place of the tie
set tie_high [$db findMaster sg13g2_tiehi]
set buffer [$db findMaster sg13g2_buf_2]
for {set k 0} {$k < $chain_count} {incr k} {
  set members $chain($k)
  if {$k == $chain_count - 1} { lappend members {*}$axi }
  set net [port_net scan_in\[$k\]]
  foreach inst $members {
    shift_from $inst $net
    set net [[$inst findITerm Q] getNet]
    if {$k == $chain_count - 1 && $inst eq $lockup_after} {
      # the chain passes from clk_core to clk_axi here: a latch open while clk_core
      # is low holds the last clk_core bit for half a cycle
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$k]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [port_net clk_core]
      set tie [odb::dbInst_create $block $tie_high scan_lockup_${k}_tie]
      set high [odb::dbNet_create $block scan_lockup_${k}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set net [odb::dbNet_create $block scan_lockup_${k}_q]
      [$latch findITerm Q] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
    }
  }
  set output [port_net scan_out\[$k\]]
  foreach iterm [$output getITerms] {
    $iterm disconnect
    drop_unread [$iterm getInst]
  }
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$k]
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $output
  $driver setLocation {*}[[lindex $members end] getLocation]
  $driver setPlacementStatus PLACED
  puts [format "scan chain %d: %d cells" $k [llength $members]]
}

global_connect

write_db build/flow/3_2_scan_stitch.odb
write_def build/flow/3_2_scan_stitch.def
write_verilog build/flow/3_2_scan_stitch.v
