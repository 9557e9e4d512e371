set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/5_3_clock_balance.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/cut_resistance.tcl
set block [ord::get_db_block]

# With the decap cells as the only spacers, the routed repair stopped on gaps of
# two and three sites (DPL-0002) and undid every round; with plain fill in the
# other gaps it kept them. The fill goes out again before the last touch below.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Hold is repaired here on extracted wires, in each mode, and not before
# routing: the placement and global-route estimates read the tree's spread
# 0.1 ns worse than the routed tree has it, and asked for hundreds of buffers
# that it does not need. Sign-off's fast corner read 26 ps less hold than the
# nominal extraction here (a hold margin of 0.075 ns gave 0.049 ns), so the
# repair keeps 0.09 ns in hand.
set hold_margin 0.09

# the timer takes extracted wires only through a SPEF
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef build/flow/5_4_hold_repair.spef
  read_spef build/flow/5_4_hold_repair.spef
}

# each round adds hold cells on extracted wires, places them among the fixed
# cells and routes their nets again
proc hold_round {} {
  set before {}
  foreach inst [$::block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  extract
  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin
  set added {}
  set locked {}
  foreach inst [$::block getInsts] {
    # new cells and cells of another size move and have their nets routed again
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set changed {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  puts "hold round: [llength $added] cells added or resized"
}

# The layout tool's hooks may give a repair of its own on routed wires, which
# extracts and routes round by round. The rounds above, in OpenROAD's commands,
# stand in for it and asked for about four times as many cells.
# Repairs here see the nominal extraction, which sign-off's slow corner reads
# with 12% more wire capacitance, so data transitions keep 15% in hand of the
# 140 MHz grade's 0.89 ns: a port buffer made smaller for hold reached 1.086 ns
# there against the 120 MHz grade's 1.0 ns limit.
foreach mode {shift func} {
  read_sdc [dict get $flow_constraints $mode]
  set_propagated_clock [all_clocks]
  set_max_transition 0.76 [current_design]
  if {[llength [info procs routed_hold_repair]]} {
    routed_hold_repair $hold_margin
  } else {
    hold_round
    hold_round
  }
}

# the touch cells below need the free sites
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# Last, the endpoints that the repair left nearest the goal are read as
# sign-off reads them: its extractor on the routed DEF, with 12% more wire
# capacitance at the slow corner and 12% less at the fast one. The layout
# tool's own extraction, scaled so, was 4 to 12 ps kinder to memory data inputs
# than sign-off's fast corner in releases 1.5 and 1.6, and 30 ps kinder at lane
# 0's error line once that memory's clock came from the root through 400 um
# repeater spans. Each endpoint under touch_margin, the fast-corner hold goal
# of 0.064 ns with 16 ps in hand, gets one cell at its input: a buffer where it
# lacks a few picoseconds and a delay cell where it lacks more, if its setup
# slack at the slow corner keeps touch_setup at 140 MHz. A round of OpenROAD's
# repair on these parasitics added 2,658 cells for five endpoints under its
# margin.
set touch_margin 0.080
set touch_setup 0.5

proc signoff_extract {} {
  set path build/flow/5_4_hold_repair
  write_def $path.touch.def
  file delete $path.max.spef $path.min.spef
  exec sh -c "RC_DEF=$path.touch.def RC_SPEF=$path.max.spef RC_FACTOR=1.12 openroad -exit -no_splash -threads 1 flow/routed_rc.tcl > $path.max.rc.log 2>&1 &
    RC_DEF=$path.touch.def RC_SPEF=$path.min.spef RC_FACTOR=0.88 openroad -exit -no_splash -threads 1 flow/routed_rc.tcl > $path.min.rc.log 2>&1 &
    wait"
  foreach rc {max min} {
    if {![file exists $path.$rc.spef]} { error "no $rc extraction, see $path.$rc.rc.log" }
  }
  file delete $path.touch.def
  read_spef -corner slow_1p08V_125C $path.max.spef
  read_spef -corner fast_1p32V_m40C $path.min.spef
}
set dbu [$block getDbUnitsPerMicron]
foreach mode {shift func} {
  read_sdc [dict get $flow_constraints $mode]
  set_propagated_clock [all_clocks]
  signoff_extract
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $touch_margin] {
    set pin [get_property $path endpoint]
    if {[sta::object_type $pin] ne "Pin"} continue
    dict set ends [get_full_name $pin] [get_property $path slack]
  }
  set touched {}
  dict for {name slack} $ends {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $touch_setup} {
      puts [format "hold touch %s: %s at %.3f ns keeps it, setup %.3f ns" $mode $name $slack $setup]
      continue
    }
    set cell [expr {$touch_margin - $slack < 0.02 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
    if {![llength $touched]} { global_route -start_incremental }
    # beside the pin itself, since a memory's origin lies far from its pins
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $name]]]]]
    set box [[$inst findITerm [get_property [get_pins $name] lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [insert_buffer -load_pins [list [get_pins $name]] -buffer_cell $cell -buffer_name hold_touch \
      -net_name hold_touch -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    lappend touched [$block findInst [get_full_name $buffer]]
    puts [format "hold touch %s: %s at %.3f ns takes %s" $mode $name $slack $cell]
  }
  if {![llength $touched]} continue
  # only the new cells move, and only their nets are routed again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
signoff_extract
puts "hold and setup as sign-off extracts them, in func mode:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db build/flow/5_4_hold_repair.odb
