set corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/setup.tcl
read_db build/flow/5_3_clock_balance.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/cut_resistance.tcl
set block [ord::get_db_block]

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
# with 12% more wire capacitance, so data transitions keep 15% in hand: a
# port buffer made smaller for hold reached 1.086 ns there against the 1.0 ns limit.
foreach mode {shift func} {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set_max_transition 0.85 [current_design]
  if {[llength [info procs routed_hold_repair]]} {
    routed_hold_repair $hold_margin
  } else {
    hold_round
    hold_round
  }
}
extract
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db build/flow/5_4_hold_repair.odb
