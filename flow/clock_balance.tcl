set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/5_2_route.odb
set ::clock_tree_built 1
read_sdc [dict get $flow_constraints func]
source flow/settings.tcl
source flow/cut_resistance.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow slow_1p08V_125C
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# arrival of the clock edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::slow -digits 4 $pin }
  if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc sta_inst {inst} { get_cells [string map {\\ {}} [$inst getName]] }

# The layout tool's own extraction reads the clock nets with 12 to 14% more
# capacitance than sign-off's extractor, and the trunk rule's double-width
# Metal3 and Metal4 at half the resistance, where the kit's rules hold one
# width a layer. On release 1.5 that moved register pairs up to 37 ps from
# sign-off's reading, either way. The arrivals are therefore read on the routed
# DEF as sign-off extracts it, with the slow corner's 12% more capacitance.
set slow_capacitance 1.12
proc extract {name} {
  set path build/flow/5_3_clock_balance.$name
  write_def $path.def
  exec env RC_DEF=$path.def RC_SPEF=$path.spef RC_FACTOR=$::slow_capacitance \
    openroad -exit -no_splash -threads 1 flow/routed_rc.tcl >& $path.rc.log
  file delete $path.def
  read_spef $path.spef
}

# leaves of both trees: tree buffers that drive register clock pins (the
# lockup latch's GATE_N among them), with their clock, the earliest and latest
# of their registers and the least setup slack that these launch
# the spare flip-flops launch and capture nothing, so their arrival sets no aim
proc is_sink {iterm} {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} { return 0 }
  if {[string match spare_* [[$iterm getInst] getName]]} { return 0 }
  expr {![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]}
}
proc leaves {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::sizes [[$inst getMaster] getName]] < 0} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set arrivals {}
    set clock ""
    foreach iterm [$net getITerms] {
      if {![is_sink $iterm]} continue
      lappend arrivals [clock_arrival [sta_pin $iterm]]
      set clock [get_name [lindex [get_property [sta_pin $iterm] clocks] 0]]
    }
    if {[llength $arrivals]} {
      dict set found [$inst getName] [list $inst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [launch_slack $net] $clock]
    }
  }
  return $found
}
proc latest_of {leaves} {
  set latest {}
  dict for {name entry} $leaves {
    lassign $entry inst low high launch clock
    if {![dict exists $latest $clock] || $high > [dict get $latest $clock]} { dict set latest $clock $high }
  }
  return $latest
}
proc spread_text {leaves} {
  set text {}
  dict for {clock latest} [latest_of $leaves] {
    set lows {}
    dict for {name entry} $leaves { if {[lindex $entry 4] eq $clock} { lappend lows [lindex $entry 1] } }
    lappend text [format "%s %.3f to %.3f ns" $clock [tcl::mathfunc::min {*}$lows] $latest]
  }
  join $text ", "
}
# the least setup slack of the paths that the leaf's registers launch
proc launch_slack {net} {
  set least 1e9
  foreach iterm [$net getITerms] {
    if {![is_sink $iterm]} continue
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set slack [get_property [sta_pin $output] slack_max]
      if {$slack ne "" && $slack ne "INF"} { set least [expr {min($least, $slack)}] }
    }
  }
  return $least
}
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}] }
  }
  return $worst
}

# edits of a pass: the cells that may move and the nets routed again
proc touched {inst} {
  dict set ::moving [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed [$net getName] 1 }
  }
}
proc route_edits {} {
  # only new and resized cells may move, so that other routes stay whole
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # a net named here may have been merged away since
  foreach name [dict keys $::changed] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  global_connect
}

extract pass0
# plain fill out, and the decap cells kept, which the LEF also makes spacers
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# slow edges first: a tree buffer whose loads see over 0.165 ns at the slow
# corner (about 0.145 ns at typical) takes the next larger size
set slew_limit 0.165
set moving {}
set changed {}
global_route -start_incremental
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[worst_load_slew $inst] > $slew_limit} {
    replace_cell [sta_inst $inst] [lindex $sizes [expr {$index + 1}]]
    touched $inst
    incr upsized
  }
}
puts "clock slew: $upsized tree buffers upsized"

# A buffer of the largest size whose loads still see a slow edge drives a net
# too long for it: a trial's clk_axi tree had one buf_16 on 1,650 um toward
# five buffers, at 0.173 ns at the typical corner. Its loads are split in two
# along the net's longer side, each half behind a buffer of its own at its
# centre, so that every load gains the same stage.
proc load_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]
}
set split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $sizes end]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[worst_load_slew $inst] <= $slew_limit} continue
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] < 2} continue
  set places [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap place $places { lindex $place $axis }]]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
    set iterms [lmap index $group { lindex $loads $index }]
    set buffer [insert_buffer -load_pins [lmap iterm $iterms { sta_pin $iterm }] -buffer_cell [lindex $sizes end] \
      -buffer_name clock_split -net_name clock_split -location [load_centre $iterms]]
    touched [$block findInst [get_full_name $buffer]]
  }
  touched $inst
  incr split
}
puts "clock slew: $split nets of the largest buffers split"
route_edits
extract slew

# clk_axi's root delay matched again: its buffers were counted on placement
# estimates, which read the clk_core tree later than its routes. Each root
# buffer's own delay is read on the extracted wires, and as many are taken out,
# or added, as bring the mean arrivals nearest. The edits are routed and
# extracted before the leaves are judged.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory] || [string match spare_* [get_full_name $pin]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} { lappend arrivals [clock_arrival $pin] }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
for {set round 1} {$round <= 2} {incr round} {
  set apart [expr {[mean_arrival clk_axi] - [mean_arrival clk_core]}]
  set root_buffers {}
  foreach inst [$block getInsts] {
    if {![string match clk_axi_delay* [$inst getName]]} continue
    lappend root_buffers [list [$inst getName] [expr {[clock_arrival [get_pins [$inst getName]/X]] - [clock_arrival [get_pins [$inst getName]/A]]}]]
  }
  set stage [expr {[llength $root_buffers] ? [tcl::mathop::+ {*}[lmap entry $root_buffers { lindex $entry 1 }]] / [llength $root_buffers] : 0.1}]
  set root_change 0
  if {abs($apart) > 0.04} {
    set root_change [expr {($apart > 0 ? -1 : 1) * max(1, round(abs($apart) / $stage))}]
  }
  puts [format "clk_axi mean arrival %+.3f ns from clk_core's at slow, %d root buffers of %.3f ns: %+d" $apart [llength $root_buffers] $stage $root_change]
  if {$root_change == 0} break
  set moving {}
  set changed {}
  global_route -start_incremental
  foreach entry [lrange $root_buffers 0 [expr {-$root_change - 1}]] {
    set cell [$block findInst [lindex $entry 0]]
    set nets [list [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]]
    remove_buffers [list [lindex $entry 0]]
    foreach net_name $nets { dict set changed $net_name 1 }
  }
  for {set k 0} {$k < $root_change} {incr k} {
    set buffer [insert_buffer -net clk_axi -buffer_cell sg13g2_buf_4 -buffer_name clk_axi_delay -net_name clk_axi_delay]
    touched [$block findInst [get_full_name $buffer]]
  }
  route_edits
  extract root$round
}

# Early leaves are not slowed toward the latest registers. That padding cost
# about 1 mW on the workload and gained no path any slack, since the pairs that
# a path joins are held by the rounds below. A buffer at a leaf's input is
# counted at the 0.10 ns that release 1.5's balance measured on its routed
# tree, and a delay gate at an estimated 0.30 ns. A delay keeps 0.3 ns of setup
# at 140 MHz, twice the goal.
set setup_keep 0.3
set shift {sg13g2_buf_2 0.10 sg13g2_dlygate4sd1_1 0.30}

puts "before the pairs: registers at slow: [spread_text [leaves]]"
set cell_gain $shift

# Then the clk_axi tree is moved as a whole, by one size change in its root
# buffers, so that the register pairs joined across the two clocks sit as
# evenly as they can about zero skew. A pair from clk_axi to clk_core gains
# what the clk_axi tree moves earlier, and a pair the other way loses it.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_clock]} { return $other }
  }
  return ""
}
proc cross_ranges {} {
  set ranges {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 30000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[sta::object_type $start] ne "Pin" || [sta::object_type $end] ne "Pin"} continue
      set launch [clock_pin_of $start]
      set capture [clock_pin_of $end]
      if {$launch eq "" || $capture eq ""} continue
      set cells [list [get_cells -of_objects $launch] [get_cells -of_objects $capture]]
      if {[lsearch -glob [lmap cell $cells { get_property $cell ref_name }] *slgcp*] >= 0} continue
      if {[get_property [lindex $cells 0] is_memory] || [get_property [lindex $cells 1] is_memory]} continue
      set from [get_name [lindex [get_property $launch clocks] 0]]
      set to [get_name [lindex [get_property $capture clocks] 0]]
      if {$from eq $to} continue
      set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
      set key $from>$to
      if {![dict exists $ranges $key]} { dict set ranges $key [list $skew $skew] }
      lassign [dict get $ranges $key] low high
      dict set ranges $key [list [expr {min($low, $skew)}] [expr {max($high, $skew)}]]
    }
  }
  return $ranges
}
# worst skew over the pairs across the clocks once clk_axi moves earlier by shift
proc cross_worst {ranges shift} {
  set worst 0.0
  dict for {key range} $ranges {
    set sign [expr {$key eq "clk_axi>clk_core" ? 1 : -1}]
    foreach skew $range { set worst [expr {max($worst, abs($skew + $sign * $shift))}] }
  }
  return $worst
}
set ranges [cross_ranges]
dict for {key range} $ranges { puts [format "pairs %s: skew %.3f to %.3f ns at slow" $key {*}$range] }
set root_pin [get_pins clkbuf_0_clk_axi/A]
set base [clock_arrival $root_pin]
set root_cells [lmap inst [$block getInsts] { if {[string match clk_axi_delay* [$inst getName]]} { set inst } else continue }]

# up to two size changes, each kept only where it brings the worst pair nearer
# zero and keeps the mean arrivals of the two clocks within 50 ps; the move
# shifts every clk_axi sink alike, so the means part by what it moves
set means_apart [expr {[mean_arrival clk_axi] - [mean_arrival clk_core]}]
set chosen {}
set best_shift 0.0
set best_worst [cross_worst $ranges 0.0]
for {set step 1} {$step <= 2} {incr step} {
  set found ""
  foreach inst $root_cells {
    if {[lsearch -exact [lmap entry $chosen { lindex $entry 0 }] $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    foreach size $sizes {
      if {$size eq $master} continue
      replace_cell [sta_inst $inst] $size
      set shift [expr {$base - [clock_arrival $root_pin]}]
      set worst [cross_worst $ranges $shift]
      if {$worst < $best_worst - 0.005 && abs($means_apart - $shift) <= 0.05} {
        set found [list $inst $size $master]
        set best_shift $shift
        set best_worst $worst
      }
      replace_cell [sta_inst $inst] $master
    }
  }
  if {$found eq ""} break
  replace_cell [sta_inst [lindex $found 0]] [lindex $found 1]
  lappend chosen $found
}
if {[llength $chosen]} {
  # the changes are made again once the routes can follow them
  foreach entry $chosen { replace_cell [sta_inst [lindex $entry 0]] [lindex $entry 2] }
  set moving {}
  set changed {}
  global_route -start_incremental
  foreach entry $chosen {
    lassign $entry inst size original
    replace_cell [sta_inst $inst] $size
    touched $inst
  }
  route_edits
  extract axi
}
puts [format "clk_axi root: %s, %.3f ns earlier, worst pair across the clocks %.3f ns, mean arrivals %+.3f ns apart" \
  [join [lmap entry $chosen { format "%s takes %s" [[lindex $entry 0] getName] [lindex $entry 1] }] ", "] $best_shift $best_worst [expr {$means_apart - $best_shift}]]

# Last, the register pairs that a path joins, across the clocks or within one,
# and that still stand more than pair_aim apart at the slow corner. The root
# move above shifts a whole tree in steps of 0.09 ns and leaves a few pairs
# over, such as the register file's early leaves that launch into lane 2's late
# configuration registers. The early register of such a pair is the launch
# register where the skew is positive and the capture register where it is
# negative; its leaf gets the smallest delay cell of the balance that brings the
# pair within pair_aim, by the gain that the balance's second pass measured,
# where every other pair of the leaf's registers stays within pair_aim and the
# leaf's launch paths keep setup_keep of setup slack. The pairs are taken as the
# clock check takes them: the worst setup and the worst hold path of every
# register endpoint at the slow corner, without derates, memories and gates
# left out. pair_aim leaves 10 ps for what hold repair and the final stage
# still move them, which was at most 4 ps on release 1.5's pairs over 0.120 ns.
set pair_aim 0.140
proc tree_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $::sizes [get_property $cell ref_name]] >= 0} { return [get_full_name $cell] }
  }
  return ""
}
# The check times one corner without derates and its ports differ from these,
# so at some endpoints its worst path starts at another register, or here at a
# port. The pairs are therefore listed from register clock pins at the slow
# corner with the derates taken off, and the constraints' derates are set again.
proc path_pairs {} {
  set pairs {}
  unset_timing_derate
  foreach side {max min} {
    foreach path [find_timing_paths -scene $::slow -from [all_registers -clock_pins] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[sta::object_type $start] ne "Pin" || [sta::object_type $end] ne "Pin"} continue
      set launch [clock_pin_of $start]
      set capture [clock_pin_of $end]
      if {$launch eq "" || $capture eq ""} continue
      set cells [list [get_cells -of_objects $launch] [get_cells -of_objects $capture]]
      if {[lsearch -glob [lmap cell $cells { get_property $cell ref_name }] *slgcp*] >= 0} continue
      if {[get_property [lindex $cells 0] is_memory] || [get_property [lindex $cells 1] is_memory]} continue
      dict set pairs [list [get_full_name $launch] [get_full_name $capture]] 1
    }
  }
  set constraints [open [dict get $::flow_constraints func]]
  foreach line [split [read $constraints] \n] {
    if {[string match set_timing_derate* $line]} { eval $line }
  }
  close $constraints
  return [dict keys $pairs]
}
proc pair_skews {pairs} {
  set arrival {}
  set skews {}
  foreach pair $pairs {
    foreach pin $pair { if {![dict exists $arrival $pin]} { dict set arrival $pin [clock_arrival [get_pins $pin]] } }
    lappend skews [expr {[dict get $arrival [lindex $pair 1]] - [dict get $arrival [lindex $pair 0]]}]
  }
  return $skews
}
proc worst_pair_text {pairs skews} {
  set worst 0
  for {set k 1} {$k < [llength $skews]} {incr k} {
    if {abs([lindex $skews $k]) > abs([lindex $skews $worst])} { set worst $k }
  }
  format "%+.3f ns from %s to %s" [lindex $skews $worst] {*}[lindex $pairs $worst]
}
# the register clock pins below a tree net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::sizes $master] >= 0 || [string match sg13g2_slgcp* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[registers_below [$output getNet]] }
      }
    } elseif {[is_sink $iterm]} {
      lappend found [get_full_name [sta_pin $iterm]]
    }
  }
  return $found
}
set pairs [path_pairs]
set skews [pair_skews $pairs]
puts "pairs: [llength $pairs] register pairs joined by a path, the worst [worst_pair_text $pairs $skews]"
# A delay cell lightens the net above its leaf and so hastens the leaf's
# neighbours a little; the pairs are read again after each round.
for {set round 1} {$round <= 3} {incr round} {
  # the pairs of each leaf's registers, and the leaves of early registers of pairs over the aim
  set leaf_pairs {}
  set early {}
  foreach pair $pairs skew $skews {
    lassign $pair launch capture
    set leaves [list [tree_leaf [get_pins $launch]] [tree_leaf [get_pins $capture]]]
    if {[lindex $leaves 0] eq [lindex $leaves 1]} continue
    foreach leaf $leaves side {launch capture} {
      if {$leaf ne ""} { dict lappend leaf_pairs $leaf [list $side $skew] }
    }
    if {abs($skew) > $pair_aim} {
      set leaf [lindex $leaves [expr {$skew > 0 ? 0 : 1}]]
      if {$leaf ne ""} { dict set early $leaf [expr {max([expr {[dict exists $early $leaf] ? [dict get $early $leaf] : 0}], abs($skew))}] }
    }
  }
  set chosen_cells {}
  dict for {leaf worst} $early {
    set inst [$block findInst $leaf]
    set launch [launch_slack [[$inst findITerm X] getNet]]
    # The leaf buffer one size smaller comes first, timed in place on the
    # extracted wires: its few tens of picoseconds fit a register whose pairs
    # span nearly the aim both ways, such as the core reset synchronizer's
    # last stage, whose recovery paths reach registers across the whole tree.
    set steps {}
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index > 0} {
      set sink [lindex [registers_below [[$inst findITerm X] getNet]] 0]
      if {$sink ne ""} {
        set before [clock_arrival [get_pins $sink]]
        replace_cell [sta_inst $inst] [lindex $sizes [expr {$index - 1}]]
        set gain [expr {[clock_arrival [get_pins $sink]] - $before}]
        set sharp [expr {[worst_load_slew $inst] <= $slew_limit}]
        replace_cell [sta_inst $inst] $master
        if {$sharp && $gain > 0} { lappend steps smaller $gain }
      }
    }
    foreach cell {sg13g2_buf_2 sg13g2_dlygate4sd1_1} { lappend steps $cell [dict get $cell_gain $cell] }
    set chosen ""
    foreach {cell step} $steps {
      if {$worst - $step > $pair_aim || $launch - $step < $setup_keep} continue
      # a delay at the leaf lowers the skew of the pairs its registers launch and raises those they capture
      set after 0.0
      foreach entry [dict get $leaf_pairs $leaf] {
        lassign $entry side skew
        set after [expr {max($after, abs($side eq "launch" ? $skew - $step : $skew + $step))}]
      }
      if {$after <= $pair_aim} { set chosen $cell; break }
    }
    if {$chosen eq ""} {
      puts [format "pairs: leaf %s, %.3f ns apart, has no delay cell that keeps its pairs within %.3f" $leaf $worst $pair_aim]
      continue
    }
    dict set chosen_cells $leaf $chosen
    puts [format "pairs: leaf %s, %.3f ns apart, takes %s" $leaf $worst $chosen]
  }

  if {![dict size $chosen_cells]} break
  set moving {}
  set changed {}
  global_route -start_incremental
  dict for {leaf cell} $chosen_cells {
    set inst [$block findInst $leaf]
    if {$cell eq "smaller"} {
      replace_cell [sta_inst $inst] [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] - 1}]]
      touched $inst
      continue
    }
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -load_pins [list [get_pins $leaf/A]] -buffer_cell $cell \
      -buffer_name pair_balance -net_name pair_balance -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set pad [$block findInst [get_full_name $buffer]]
    [[$pad findITerm X] getNet] setSigType CLOCK
    touched $pad
    touched $inst
  }
  route_edits
  extract pairs$round
  set skews [pair_skews $pairs]
  puts "pairs: round $round, [dict size $chosen_cells] delay cells, the worst pair now [worst_pair_text $pairs $skews]"
}

# A pair still over the aim whose early register cannot be slowed may have a late
# register behind a chain of tree buffers that each drive one buffer, which the
# tree builder adds to hold a nested gate back, or behind a buffer that is a
# gate's only load and drives two registers beside it. One such buffer is taken
# out where every pair of the registers below it then stays within pair_aim.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}
proc padding_above {pin} {
  set net [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] findITerm [get_property [get_pins $pin] lib_pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    if {[lsearch -exact $::sizes $master] < 0 && ![string match sg13g2_slgcp* $master]} { return "" }
    set above [[$driver findITerm $input] getNet]
    if {[lsearch -exact $::sizes $master] >= 0 && [llength [$net getITerms]] == 2 && [llength [$above getITerms]] == 2} {
      foreach iterm [$above getITerms] { if {[$iterm isOutputSignal] && [lsearch -exact $::sizes [[[$iterm getInst] getMaster] getName]] >= 0} { return $driver } }
    }
    # a gate's only load, a buffer that drives at most two registers close by,
    # which the gate can drive itself
    if {[lsearch -exact $::sizes $master] >= 0 && [llength [$net getITerms]] <= 3 && [llength [$above getITerms]] == 2
        && [net_span $net] <= 60.0 && [llength [registers_below $net]] == [llength [$net getITerms]] - 1} {
      foreach iterm [$above getITerms] { if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} { return $driver } }
    }
    set net $above
  }
  return ""
}
set skews [pair_skews $pairs]
set removed 0
set moving {}
set changed {}
set tried {}
global_route -start_incremental
foreach pair $pairs skew $skews {
  if {abs($skew) <= $pair_aim} continue
  set late [lindex $pair [expr {$skew > 0 ? 1 : 0}]]
  set padding [padding_above $late]
  if {$padding eq "" || [dict exists $tried [$padding getName]]} continue
  dict set tried [$padding getName] 1
  set name [string map {\\ {}} [$padding getName]]
  set gain [expr {[clock_arrival [get_pins $name/X]] - [clock_arrival [get_pins $name/A]]}]
  set below [registers_below [[$padding findITerm X] getNet]]
  set before_worst 0.0
  set after 0.0
  set over_before 0
  set over_after 0
  foreach other $pairs other_skew $skews {
    lassign $other launch capture
    set moved [expr {([lsearch -exact $below $capture] >= 0 ? -$gain : 0) + ([lsearch -exact $below $launch] >= 0 ? $gain : 0)}]
    if {$moved == 0} continue
    set before_worst [expr {max($before_worst, abs($other_skew))}]
    set after [expr {max($after, abs($other_skew + $moved))}]
    if {abs($other_skew) > $pair_aim} { incr over_before }
    if {abs($other_skew + $moved) > $pair_aim} { incr over_after }
  }
  # taken where its pairs all come within the aim, or where the worst of them
  # comes nearer and no more of them stand over it
  if {$after > $pair_aim && ($after >= $before_worst || $over_after > $over_before)} {
    puts [format "pairs: late %s, padding %s of %.3f ns above %d registers would leave %.3f" $late $name $gain [llength $below] $after]
    continue
  }
  set nets [list [[[$padding findITerm A] getNet] getName] [[[$padding findITerm X] getNet] getName]]
  remove_buffers [list $name]
  foreach net_name $nets { dict set changed $net_name 1 }
  incr removed
  puts [format "pairs: late %s, padding %s of %.3f ns taken out above %d registers" $late $name $gain [llength $below]]
}
if {$removed} {
  route_edits
  extract late
  set skews [pair_skews $pairs]
} else {
  global_route -end_incremental
}
puts "pairs: $removed padding buffers taken out, the worst pair now [worst_pair_text $pairs $skews]"

write_db build/flow/5_3_clock_balance.odb
