set corners {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C}
source flow/setup.tcl
read_db build/flow/3_3_place.odb
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl
source flow/cut_resistance.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow slow_1p08V_125C

# memories off the tree while it is built, so that it does not balance them
# with the registers; they are hung higher on it afterwards
set memory_instances {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm A_CLK] disconnect
  lappend memory_instances $inst
}

source flow/gate_placement.tcl

# the libraries allow a fanout of 8, on clocks too. A leaf cluster spans at
# most 100 um, and no gate is copied, since a copy is a latch that the RTL lacks.
# No two cells of the tree stand over 800 um apart: without that limit a trial
# tree had one first-level net of 2,291 um across the die, whose far loads saw
# 0.18 ns of slew at the typical corner.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 800 -no_gate_clones \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement

# arrival of a clock edge at a pin, midway between early and late
proc clock_arrival {pin {corner slow_1p08V_125C}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *slgcp* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

# the registers next to each memory: those that take its outputs or drive its inputs
proc memory_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![is_register $cell]} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} { dict set found $cell 1 }
    }
  }
  dict keys $found
}

# nets of the ungated tree above a register, from the root down
proc ungated_ancestors {register} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp* $name]} {
      set path {}
    } elseif {[string match sg13g2_buf* $name]} {
      lappend path [list $net $driver]
    } else {
      break
    }
    set net [[$cell findITerm [expr {[string match sg13g2_slgcp* $name] ? "CLK" : "A"}]] getNet]
  }
  lreverse $path
}

proc neighbour_mean {inst} {
  set arrivals [lmap register [memory_neighbours $inst] { clock_arrival [sta_pin [$register findITerm CLK]] }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Each memory's clock pin is hung about 0.8 ns ahead of its registers, from a
# branch of its own on the ungated tree. At 140 MHz the read path needs a lead
# of 0.6 ns at slow on the routed tree (a clock-to-output of 6.6 ns at slow),
# and the inputs keep over 3 ns of setup slack at that period. The routed tree
# reads the lead 0.03 to 0.07 ns above this estimate, against a ceiling of
# 1.05 ns. Each tree net above the neighbours is tried, timed with the branch
# in place, and the one nearest the aim is kept. Repeaters stand 400 um apart:
# at 200 um the branch from an upper net cost more than the net's earlier edge
# gained, and three error lines stayed at about 0.5 ns of lead.
set memory_lead 0.8
set branch_cell [$db findMaster sg13g2_buf_8]
set repeater_reach 400.0

# a buffer beside the tree net's driver, so that the tree's own wire stays as
# it was, and repeaters every 200 um on the way to the memory's clock pin
proc hang {memory tree_net name} {
  foreach iterm [$tree_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  lassign [$driver getLocation] x y
  set pin [$memory findITerm A_CLK]
  set box [$pin getBBox]
  set facing [expr {[$memory getOrient] eq "MX" ? 1 : -1}]
  set end_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set end_y [expr {([$box yMin] + [$box yMax]) / 2 + $facing * 15 * $::dbu}]
  set length [expr {(abs($end_x - $x) + abs($end_y - $y)) / double($::dbu)}]
  set count [expr {1 + int($length / $::repeater_reach)}]
  set cells {}
  set net $tree_net
  for {set k 0} {$k < $count} {incr k} {
    set cell [odb::dbInst_create $::block $::branch_cell ${name}_$k]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_${k}_clock]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    $cell setLocation [expr {round($x + ($end_x - $x) * $k / double($count))}] [expr {round($y + ($end_y - $y) * $k / double($count))}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  $pin connect $net
  return $cells
}
proc unhang {memory cells} {
  [$memory findITerm A_CLK] disconnect
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}
proc lead {memory} {
  expr {[neighbour_mean $memory] - [clock_arrival [sta_pin [$memory findITerm A_CLK]]]}
}

set report [open build/flow/4_1_cts.memories.rpt w]
set hung 0
foreach inst $memory_instances {
  set name memory_clock_[incr hung]
  set candidates {}
  foreach register [memory_neighbours $inst] {
    foreach step [ungated_ancestors $register] { dict set candidates [lindex $step 0] 1 }
  }
  set best ""
  set best_error 1e9
  foreach candidate [dict keys $candidates] {
    if {[llength [$candidate getITerms]] > 8} continue
    set cells [hang $inst $candidate $name]
    estimate_parasitics -placement
    set error [expr {abs([lead $inst] - $memory_lead)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
    unhang $inst $cells
  }
  if {$best eq ""} { error "no tree net to hang [$inst getName] on" }
  set cells [hang $inst $best $name]
  dict set hung_on $inst [$best getName]

  # where the nearest net is a gate's own input and still too early, buffers
  # at the head of the branch make up the rest
  set input [[lindex $cells 0] findITerm A]
  for {set ahead 0} {$best_error > 0.05 && $ahead < 4} {incr ahead} {
    set extra [insert_buffer -load_pins [list [sta_pin $input]] -buffer_cell sg13g2_buf_2 \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics -placement
    set error [expr {abs([lead $inst] - $memory_lead)}]
    if {$error >= $best_error} {
      remove_buffers [list [get_full_name $extra]]
      break
    }
    set best_error $error
    set input [[$block findInst [get_full_name $extra]] findITerm A]
  }
}
estimate_parasitics -placement
foreach inst $memory_instances {
  set pin [$inst findITerm A_CLK]
  set arrival [clock_arrival [sta_pin $pin]]
  set mean [neighbour_mean $inst]
  puts $report [format "%-45s %3d registers at %.3f ns, clock %.3f ns, %.3f ns ahead (slow), on %s" \
    [$inst getName] [llength [memory_neighbours $inst]] $mean $arrival [expr {$mean - $arrival}] [dict get $hung_on $inst]]
}
close $report

# a port or clock gate that still drives registers straight gets a buffer, so
# that each clock, also one of a few registers, has a tree
foreach net [$block getNets] {
  set rooted [expr {[llength [$net getBTerms]] > 0}]
  set sinks 0
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[$cell getMaster] getName]]} { set rooted 1 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register $cell]} { incr sinks }
  }
  if {$rooted && $sinks} {
    puts "[$net getName] drives $sinks registers straight: buffered"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name [$net getName]_tree -net_name [$net getName]_tree
  }
}

# the register file's tree is far shallower: delay its root until the two
# trees arrive together, since every path between them is timed in one core period
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set delay_count 0
while {[mean_clock_arrival clk_core $slow] - [mean_clock_arrival clk_axi $slow] > 0.05 && $delay_count < 40} {
  insert_buffer -net clk_axi -buffer_cell sg13g2_buf_4 -buffer_name clk_axi_delay -net_name clk_axi_delay
  incr delay_count
  estimate_parasitics -placement
}
puts [format "clk_axi root delayed by %d buffers: mean arrival %.3f against clk_core %.3f (slow)" \
  $delay_count [mean_clock_arrival clk_axi $slow] [mean_clock_arrival clk_core $slow]]
detailed_placement

# port budgets now count from the trees' mean arrival
read_sdc [dict get $flow_constraints func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner $slow > build/flow/4_1_cts.latency.rpt

# hold is repaired after routing, on extracted wires
repair_timing -setup -setup_margin 0.05
detailed_placement
report_worst_slack -min -digits 3
global_connect
check_placement

write_db build/flow/4_1_cts.odb
write_def build/flow/4_1_cts.def
