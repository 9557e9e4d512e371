# usage: LATE_DB=DATABASE LATE_SPEF=FILE [LATE_SDC=FILE] [LATE_SHARE=0.01] [LATE_OUT=PREFIX] TOOL flow/late_registers.tcl
# writes PREFIX.registers.tsv (one row a register) and PREFIX.nets.tsv (its path from the root, one row a net)

set corners slow_1p08V_125C
source flow/setup.tcl
read_db $::env(LATE_DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(LATE_SDC)] ? $::env(LATE_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
read_spef $::env(LATE_SPEF)
# arrivals without on-chip variation, as the clock check and sign-off's skew read them
unset_timing_derate
# no arrival is read before a first timing update
report_worst_slack -max

set share [expr {[info exists ::env(LATE_SHARE)] ? $::env(LATE_SHARE) : 0.01}]
set prefix [expr {[info exists ::env(LATE_OUT)] ? $::env(LATE_OUT) : "build/flow/late_registers"}]
file mkdir [file dirname $prefix]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cells that the routed balance inserts, and the delay ahead of clk_axi's root
set balance_cells {clock_balance* pair_balance*}
set root_delay_cells {clk_axi_delay*}
# a gate whose output net spans more than this stands away from the buffer it
# drives, and a register this close to the die's edge lies at the end of a trunk
set far_gate 100.0
set edge_distance 200.0

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}
proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc arrival {iterm} { get_property [sta_pin $iterm] arrival_max_rise }
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc mode {values} {
  set counts {}
  foreach value $values { dict incr counts $value }
  set best ""
  dict for {value count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} { set best $value }
  }
  return $best
}

# one stage for each driver in the trees: its net and arrivals
set stages {}
proc stage {driver} {
  set inst [$driver getInst]
  set key [$inst getName]
  if {[dict exists $::stages $key]} { return [dict get $::stages $key] }
  set net [$driver getNet]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
  }
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_*lgcp* $master]} {
    set kind gate
  } elseif {[matches $name $::balance_cells]} {
    set kind balance
  } elseif {[matches $name $::root_delay_cells]} {
    set kind root_delay
  } else {
    set kind buffer
  }
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  set record [dict create name $name master $master kind $kind pin $name/[[$driver getMTerm] getName] net [string map {\\ {}} [$net getName]] \
    half_perimeter [half_perimeter $net] routed [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}] \
    rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}] fanout [loads $net] \
    input $input in_at [expr {$input eq "" ? 0.0 : [arrival $input]}] out_at [arrival $driver]]
  dict set ::stages $key $record
  return $record
}
proc loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# path of a clock pin from the root: stages from the port down, each with the
# arrival at the load it passes the edge to
proc path_of {iterm} {
  set path {}
  set load_at [arrival $iterm]
  set load $iterm
  while 1 {
    set net [$load getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      set rule [$net getNonDefaultRule]
      set wire [$net getWire]
      set path [linsert $path 0 [dict create name [[lindex [$net getBTerms] 0] getName] master port kind port net [$net getName] \
        half_perimeter [half_perimeter $net] routed [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}] \
        rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}] fanout [loads $net] \
        in_at 0.0 out_at 0.0 load_at $load_at]]
      break
    }
    set record [stage $driver]
    dict set record load_at $load_at
    set path [linsert $path 0 $record]
    if {[dict get $record input] eq ""} break
    set load [dict get $record input]
    set load_at [dict get $record in_at]
  }
  return $path
}
# a stage's own delay: its cell and the wire to the next load on the path
proc stage_delay {record} { expr {[dict get $record load_at] - [dict get $record in_at]} }

# registers: flip-flop and latch clock pins, memories and gates left out
set registers {}
set spares {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  # a spare flip-flop with its clock tied low has no arrival
  if {![llength [get_property $pin clocks]]} continue
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set item [list [get_property $pin arrival_max_rise] [get_full_name $pin] $clock]
  if {[string match spare_* [get_full_name $cell]]} {
    dict lappend spares $clock $item
  } else {
    dict lappend registers $clock $item
  }
}

# spread as the project measures it, spare flip-flops in and out
foreach {kind with_spares} {"without spares" 0 "with spares" 1} {
  set low {}
  set high {}
  dict for {clock items} $registers {
    if {$with_spares && [dict exists $spares $clock]} { lappend items {*}[dict get $spares $clock] }
    set items [lsort -real -index 0 $items]
    lassign [lindex $items 0] early early_pin
    lassign [lindex $items end] late late_pin
    puts [format "spread %s %s: %.3f ns, earliest %.3f at %s, latest %.3f at %s, over %d registers" \
      $clock $kind [expr {$late - $early}] $early $early_pin $late $late_pin [llength $items]]
    if {$low eq "" || $early < [lindex $low 0]} { set low [list $early $early_pin] }
    if {$high eq "" || $late > [lindex $high 0]} { set high [list $late $late_pin] }
  }
  puts [format "spread overall %s: %.3f ns, earliest %.3f at %s, latest %.3f at %s" \
    $kind [expr {[lindex $high 0] - [lindex $low 0]}] {*}$low {*}$high]
}

# every register's path, split at its first gate into trunk and branch; an
# ungated register's branch is its leaf stage alone
set paths {}
set figures {}
dict for {clock items} $registers {
  foreach item $items {
    lassign $item at name
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set path [path_of $iterm]
    set top ""
    set index 0
    foreach record $path {
      if {[dict get $record kind] eq "gate"} { set top $index; break }
      incr index
    }
    set gated [expr {$top ne ""}]
    if {!$gated} { set top [expr {[llength $path] - 1}] }
    set split [dict get [lindex $path $top] in_at]
    set kinds [lmap record $path { dict get $record kind }]
    set balance 0.0
    foreach record $path {
      if {[dict get $record kind] eq "balance"} { set balance [expr {$balance + [stage_delay $record]}] }
    }
    set trunk_levels [llength [lsearch -all [lrange $kinds 0 [expr {$top - 1}]] buffer]]
    set branch_levels [llength [lsearch -all [lrange $kinds $top end] buffer]]
    set box [[$iterm getInst] getBBox]
    set edge [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax], [$box yMin] - [$die yMin], [$die yMax] - [$box yMax]) / double($dbu)}]
    # the branch is taken without the balance's delay cells, whose delay is judged apart
    dict set paths $name [dict create clock $clock at $at path $path gated $gated top $top edge $edge balance $balance \
      trunk $split branch [expr {$at - $split - $balance}] trunk_levels $trunk_levels branch_levels $branch_levels]
    dict lappend figures $clock,$gated,trunk $split
    dict lappend figures $clock,$gated,branch [expr {$at - $split - $balance}]
    dict lappend figures $clock,$gated,trunk_levels $trunk_levels
    dict lappend figures $clock,$gated,branch_levels $branch_levels
    foreach record $path {
      if {[dict get $record kind] eq "gate"} { dict lappend figures $clock,gate_delay [stage_delay $record] }
    }
  }
}
# every driver in the trees has its wires in the SPEF
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} { dict set unannotated [string map {\\ ""} [string trim $line]] 1 }
}
dict for {key record} $stages {
  if {[dict exists $unannotated [dict get $record pin]]} { error "the SPEF has no wires on the net of [dict get $record pin]" }
}

set typical {}
dict for {key values} $figures {
  dict set typical $key [expr {[string match *levels $key] ? [mode $values] : [median $values]}]
}

# Cause of a late register. Where the register would leave the latest share
# without the balance's delay cells, the balance put it there. Otherwise the
# part of its path (trunk above the first gate, or branch below it) that lies
# furthest over the typical of its clock names the cause.
proc cause {record cut} {
  set clock [dict get $record clock]
  set gated [dict get $record gated]
  set path [dict get $record path]
  set top [dict get $record top]
  set balance [dict get $record balance]
  set without [expr {[dict get $record at] - $balance}]
  if {$balance > 0 && $without < $cut} {
    set count [llength [lsearch -all [lmap stage $path { dict get $stage kind }] balance]]
    return [list "delay cell of the balance" $balance [format "%d delay cells, %.3f ns without them" $count $without]]
  }
  set trunk_over [expr {[dict get $record trunk] - [dict get $::typical $clock,$gated,trunk]}]
  set branch_over [expr {[dict get $record branch] - [dict get $::typical $clock,$gated,branch]}]
  if {$trunk_over >= $branch_over} {
    set levels [dict get $record trunk_levels]
    if {$levels > [dict get $::typical $clock,$gated,trunk_levels]} {
      return [list "extra level" $trunk_over [format "trunk of %d buffers against %d" $levels [dict get $::typical $clock,$gated,trunk_levels]]]
    }
    set longest [lindex [lsort -real -decreasing -index 0 [lmap stage [lrange $path 0 [expr {$top - 1}]] {
      list [dict get $stage routed] [dict get $stage net] }]] 0]
    set edge [dict get $record edge]
    if {$edge < $::edge_distance} {
      return [list "edge of the die" $trunk_over [format "%.0f um from the edge, longest trunk net %.0f um routed" $edge [lindex $longest 0]]]
    }
    return [list "long trunk" $trunk_over [format "longest trunk net %s, %.0f um routed" [lindex $longest 1] [lindex $longest 0]]]
  }

  # below the first gate: each candidate with the time it costs
  set candidates {}
  set gates [lsearch -all -inline -index 1 [lmap stage [lrange $path $top end] { list $stage [dict get $stage kind] }] gate]
  if {[llength $gates] > 1} {
    set inner [lindex $gates end 0]
    lappend candidates [list "gate behind a gate" [stage_delay $inner] [format "%s drives %.0f um (%.0f routed), %.3f ns" \
      [dict get $inner name] [dict get $inner half_perimeter] [dict get $inner routed] [stage_delay $inner]]]
  }
  foreach item $gates {
    set gate [lindex $item 0]
    set over [expr {[stage_delay $gate] - [dict get $::typical $clock,gate_delay]}]
    if {$over > 0 && [dict get $gate half_perimeter] > $::far_gate} {
      lappend candidates [list "far gate copy" $over [format "%s drives %.0f um (%.0f routed), %.3f ns" \
        [dict get $gate name] [dict get $gate half_perimeter] [dict get $gate routed] [stage_delay $gate]]]
    }
  }
  set levels [dict get $record branch_levels]
  if {$levels > [dict get $::typical $clock,$gated,branch_levels]} {
    set buffers [lsearch -all -inline -index 1 [lmap stage [lrange $path $top end] { list [stage_delay $stage] [dict get $stage kind] }] buffer]
    set least [lindex [lsort -real -index 0 $buffers] 0 0]
    lappend candidates [list "extra level" $least [format "branch of %d buffers against %d" $levels [dict get $::typical $clock,$gated,branch_levels]]]
  }
  if {![llength $candidates]} { return [list "slow branch" $branch_over "no single part"] }
  lindex [lsort -real -decreasing -index 1 $candidates] 0
}

# the latest share of each clock's registers, each with its path
set register_file [open $prefix.registers.tsv w]
set net_file [open $prefix.nets.tsv w]
puts $register_file [join {clock rank register arrival_ns over_typical_ns levels gates cause cause_ns detail} \t]
puts $net_file [join {clock rank register level driver cell net half_perimeter_um routed_um rule fanout stage_ns} \t]
set causes {}
dict for {clock items} $registers {
  set items [lsort -real -decreasing -index 0 $items]
  set count [expr {int(ceil($share * [llength $items]))}]
  set cut [lindex $items [expr {$count - 1}] 0]
  set median [median [lmap item $items { lindex $item 0 }]]
  puts [format "%s: %d registers, latest %.0f%% from %.3f ns, median %.3f ns" $clock [llength $items] [expr {$share * 100}] $cut $median]
  set rank 0
  foreach item [lrange $items 0 [expr {$count - 1}]] {
    lassign $item at name
    incr rank
    set record [dict get $paths $name]
    set path [dict get $record path]
    set gates [lmap stage $path { expr {[dict get $stage kind] eq "gate" ? [dict get $stage name] : [continue]} }]
    lassign [cause $record $cut] why cost detail
    dict lappend causes $clock,$why [dict get [lindex $path end] name]
    puts $register_file [join [list $clock $rank $name [format %.3f $at] [format %.3f [expr {$at - $median}]] \
      [expr {[llength $path] - 1}] [join $gates " "] $why [format %.3f $cost] $detail] \t]
    set level 0
    foreach stage $path {
      puts $net_file [join [list $clock $rank $name $level [dict get $stage name] [dict get $stage master] [dict get $stage net] \
        [format %.1f [dict get $stage half_perimeter]] [format %.1f [dict get $stage routed]] [dict get $stage rule] \
        [dict get $stage fanout] [format %.3f [stage_delay $stage]]] \t]
      incr level
    }
  }
}
close $register_file
close $net_file

dict for {key leaves} $causes {
  lassign [split $key ,] clock why
  puts [format "cause %s %s: %d registers on %d leaves" $clock $why [llength $leaves] [llength [lsort -unique $leaves]]]
}
puts "late registers written to $prefix.registers.tsv and $prefix.nets.tsv"
