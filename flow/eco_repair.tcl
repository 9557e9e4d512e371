set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/eco/flow/7_4_eco_route.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/cut_resistance.tcl
source flow/eco_common.tcl
set_extraction_rules_file -flow $platform/rcx_patterns.rules

# Timing is read as sign-off's extraction corners read it: the nominal extraction with 12%
# more wire capacitance at the slow corner and 12% less at the fast one, as in the flow's
# hold touch of release 1.3.
proc scaled_spef {from to factor} {
  set in [open $from]
  set out [open $to w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set line "[lrange $line 0 end-1] [expr {[lindex $line end] * $factor}]"
    } elseif {[string match {\**} $line]} {
      set section [lindex $line 0]
    } elseif {$section eq "*CAP" && [llength $line] >= 3} {
      set line "[lrange $line 0 end-1] [expr {[lindex $line end] * $factor}]"
    }
    puts $out $line
  }
  close $in
  close $out
}
proc signoff_extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef build/eco/flow/7_5_eco_repair.spef
  scaled_spef build/eco/flow/7_5_eco_repair.spef build/eco/flow/7_5_eco_repair.max.spef 1.12
  scaled_spef build/eco/flow/7_5_eco_repair.spef build/eco/flow/7_5_eco_repair.min.spef 0.88
  read_spef -corner slow_1p08V_125C build/eco/flow/7_5_eco_repair.max.spef
  read_spef -corner fast_1p32V_m40C build/eco/flow/7_5_eco_repair.min.spef
}

# the changed paths: those that end on a new cell or on a register whose D or scan pin
# the ECO moved, and those that start at a new register
set changed_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match eco* $name]} { dict set changed_cells [$inst getName] 1 }
}
foreach entry $registers { dict set changed_cells [db_name [lindex $entry 0]] 1 }
proc changed_endpoints {} {
  set pins {}
  dict for {name flag} $::changed_cells {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    if {[[$inst getMaster] isSequential]} {
      foreach pin {D SCD} { lappend pins "[$inst getName]/$pin" }
    }
  }
  return [lsort -unique $pins]
}

# Hold: each changed endpoint under touch_margin, the fast-corner hold goal of 0.064 ns
# with 11 ps in hand, gets one cell beside its pin, a buffer where it lacks a few
# picoseconds and a delay cell where it lacks more, as long as its setup slack keeps
# touch_setup. Setup: a changed endpoint under setup_margin stops the step, since a
# cell of release 1.3 on its path would have to change.
set touch_margin 0.075
set touch_setup 1.0
set setup_margin 0.80
set touched {}

# Slew, capacitance and fanout of the patch's nets: the design repair may buffer and
# size only new cells and their nets, with every cell and net of release 1.3 untouched.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set before {}
set frozen {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $changed_cells [$inst getName]]} { lappend frozen $inst }
}
set patch_nets {}
dict for {name flag} $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set patch_nets $net 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $patch_nets $net]} { lappend frozen $net }
}
foreach object $frozen { $object setDoNotTouch 1 }
# sign-off's slow corner reads 12% more wire capacitance than these estimates, so data
# transitions keep 15% in hand, as in the flow's hold repair
global_route -start_incremental
set_max_transition 0.85 [current_design]
repair_design -slew_margin 15 -cap_margin 35
foreach object $frozen { $object setDoNotTouch 0 }
set round {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend round $inst
    dict set changed_cells $name 1
  }
}
puts "eco repair design: [llength $round] cells added or sized"

# the new cells legal among the locked ones, and their nets routed
proc place_and_route {cells} {
  remove_fillers
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc build/eco/flow/7_5_eco_repair.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  global_connect
}

if {[llength $round]} {
  place_and_route $round
  set touched $round
} else {
  global_route -end_incremental
}

foreach mode {shift func} {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  signoff_extract
  set worst_hold 1e9
  set worst_setup 1e9
  set round {}
  foreach name [changed_endpoints] {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} { error "no timing pin $name" }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $setup eq "INF"} continue
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {$mode eq "func" && $setup < $setup_margin} { puts [format "eco repair: setup %.3f ns at %s" $setup $name] }
    if {$hold >= $touch_margin} continue
    if {$setup < $touch_setup} {
      puts [format "eco repair %s: %s hold %.3f ns keeps it, setup %.3f ns" $mode $name $hold $setup]
      continue
    }
    set cell [expr {$touch_margin - $hold < 0.02 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
    if {![llength $round]} { global_route -start_incremental }
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name eco_hold -net_name eco_hold_net -location [list $x $y]]
    lappend round [$block findInst [get_full_name $buffer]]
    puts [format "eco repair %s: %s hold %.3f ns takes %s" $mode $name $hold $cell]
  }
  puts [format "eco repair %s: changed endpoints, worst hold %.3f ns, worst setup %.3f ns" $mode $worst_hold $worst_setup]
  if {[llength $round]} {
    place_and_route $round
    set touched [concat $touched $round]
  }
}
signoff_extract
puts "eco repair: [llength $touched] cells added"
puts "hold and setup as sign-off extracts them, in func mode:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
check_placement

write_db build/eco/flow/7_5_eco_repair.odb
