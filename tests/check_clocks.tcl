# usage: CLOCK_DB=DATABASE CLOCK_MODE=func|shift CLOCK_CORNER=CORNER [CLOCK_SDC=FILE] [CLOCK_SPEF=FILE] TOOL tests/check_clocks.tcl
# CLOCK_DB is an .odb, or a .def read over the kit's LEF; CLOCK_REPORT names the table of figures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "build/checks/clocks"}]
file mkdir $work

# limits
set max_fanout 8
set input_slew 0.150
set input_slew_corner typ_1p20V_25C
set port_spread 0.300
# the floor is the lead that the memory reads need at the 140 MHz grade's period
set memory_lead {0.60 1.05}
# the lead is set against the memories' slow read and hold times, so it is
# judged at the slow corner and only reported at the others
set memory_lead_corner slow_1p08V_125C

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc figure {name value} {
  puts [format "%-40s %s" $name $value]
  if {$::report ne ""} {
    set out [open $::report a]
    puts $out "$::mode\t$::corner\t$name\t$value"
    close $out
  }
}

# design and the corner's views
if {[string match *.def $database]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach memory $memories { read_lef $platform/lef/$memory.lef }
  read_def $database
} else {
  read_db $database
}
# the kit gives its memories a fast view at -55 C only
set memory_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories { read_liberty $memory_views/lib/${memory}_$memory_corner.lib }

# clock-path slew limits, noted as the constraints set them
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] == 2 && ("-clock_path" in $args || "-data_path" ni $args)} {
    lassign $words slew objects
    foreach object $objects {
      if {![catch {sta::object_type $object} type] && $type eq "Clock"} { lappend ::clock_slew_limits [get_name $object] $slew }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $constraints
set_propagated_clock [all_clocks]
# arrivals without on-chip variation, so that early and late agree
unset_timing_derate

# parasitics: given, extracted from routes, or estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed} {
  # the database keeps the via resistances of the placement estimate, a tenth
  # of the kit's, so the cut layers take theirs from the technology LEF again,
  # as sign-off's extraction does
  set file [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> layer]} { set cut 0 }
    if {[regexp {^TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {[regexp {^END\s} $line]} { set cut 0 }
    if {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      lappend via_resistance $layer $ohms
    }
  }
  close $file
  if {![info exists via_resistance]} { error "no cut resistance in the technology LEF" }

  # extraction reaches the timer only through a SPEF
  set spef $work/${mode}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with the flow's nominal rules and the LEF's via resistances ([join $via_resistance { }] ohm)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $database, mode $mode, corner $corner, parasitics $parasitics"
# openroad reads no arrival before a first timing update
report_worst_slack -max

proc is_memory {cell} { expr {[get_property $cell is_memory] || [get_property $cell is_macro]} }

# clock network by clock, from its port through buffers, inverters, gates and muxes;
# a spare flip-flop keeps its clock tied low until a metal fix joins it to a leaf
set register_pins {}
set idle_spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
    incr idle_spares
    continue
  }
  dict set register_pins [get_full_name $pin] 1
}
set register_cells {}
foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] 1 }
set sinks {}
set tree_pins {}
set tree_nets {}
set data_loads {}
set tree_gates {}
set tree_cells {}
set gates_above {}
set net_objects {}
set nets_above {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set sinks $name {}
  dict set tree_gates $name {}
  dict set tree_cells $name {buffer 0 logic 0}
  set front [lmap source [get_property $clock sources] { list $source {} }]
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] driver above
    set front [lrange $front 1 end]
    # openroad finds no net of a port's pin, so the port's net is taken by name
    if {[catch {get_nets -quiet -of_objects $driver} net] || $net in {"" NULL}} { set net [get_nets -quiet [get_full_name $driver]] }
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    dict lappend tree_nets $name [get_full_name $net]
    dict set net_objects [get_full_name $net] $net
    dict set nets_above [get_full_name $net] $above
    dict lappend tree_pins $name $driver
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict lappend tree_pins $name $load
      set cell [get_cells -of_objects $load]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set gate [get_property $cell is_clock_gate]
      if {!$gate && ([is_memory $cell] || [dict exists $register_pins [get_full_name $load]])} {
        dict lappend sinks $name $load
        dict set gates_above [get_full_name $load] $above
      } elseif {[dict exists $register_cells [get_full_name $cell]] && ![dict exists $register_pins [get_full_name $load]]} {
        lappend data_loads [get_full_name $load]
      } elseif {$gate} {
        dict set tree_gates $name [get_full_name $cell] $cell
        set below [linsert $above end [get_full_name $cell]]
        foreach output $outputs { lappend front [list $output $below] }
      } else {
        set kind [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer" : "logic"}]
        dict set tree_cells $name $kind [expr {[dict get $tree_cells $name $kind] + 1}]
        foreach output $outputs { lappend front [list $output $above] }
      }
    }
  }
}
# every driver in the trees has its wires
set annotation $work/${mode}_$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set file [open $annotation]
foreach line [split [read $file] \n] {
  if {[string match " *" $line]} { dict set unannotated [string map {\\ ""} [string trim $line]] 1 }
}
close $file
dict for {name pins} $tree_pins {
  foreach pin $pins {
    if {[dict exists $unannotated [get_full_name $pin]]} { fail "$name: no parasitics on the net of [get_full_name $pin]" }
  }
}

set reached 0
dict for {name pins} $sinks { incr reached [llength $pins] }
figure clock_sinks $reached
if {$idle_spares} { puts "NOTE $idle_spares spare flip-flop clock pins without a clock are left out" }
if {$reached != [dict size $register_pins]} {
  fail "the trees reach $reached of [dict size $register_pins] register and memory clock pins"
}
foreach load [lsort -unique $data_loads] { fail "a clock reaches the data pin $load" }

# fanout of every clock net
set summary {}
dict for {name nets} $tree_nets {
  set worst 0
  set over 0
  foreach net $nets {
    set count [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    set worst [expr {max($worst, $count)}]
    if {$count > $max_fanout} {
      if {[incr over] <= 10} { fail "$name net $net drives $count pins, over $max_fanout" }
    }
  }
  if {$over > 10} { fail "$name has [expr {$over - 10}] more nets over $max_fanout" }
  figure ${name}_nets [llength $nets]
  figure ${name}_max_fanout $worst
  lappend summary "$name fanout $worst"
}

# length of every tree net, taken as the half-perimeter of the box round its
# pins' centres, with the routed length beside it where the net has wires. A
# net below a clock gate is held to the repeater spacing of the memory branches.
set branch_length 200.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc net_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {($width + $height) / $::dbu}]
  set wire [$db_net getWire]
  list $length [expr {$wire eq "NULL" ? "" : [$wire getLength] / double($::dbu)}]
}
proc routed_text {routed} { expr {$routed eq "" ? "not routed" : [format "routed %.1f um" $routed]} }
dict for {name nets} $tree_nets {
  set gated {}
  set ungated {}
  foreach net $nets {
    lassign [net_length [dict get $net_objects $net]] length routed
    set above [dict get $nets_above $net]
    if {[llength $above]} {
      lappend gated [list $length $net $routed [lindex $above end]]
    } else {
      lappend ungated [list $length $net $routed]
    }
  }
  if {[llength $gated]} {
    set gated [lsort -real -decreasing -index 0 $gated]
    set over 0
    foreach item $gated {
      lassign $item length net routed gate
      if {$length <= $branch_length} break
      fail [format "%s net %s below %s is %.1f um long, over %.0f (%s)" $name $net $gate $length $branch_length [routed_text $routed]]
      incr over
    }
    lassign [lindex $gated 0] length net routed gate
    figure ${name}_gated_nets [llength $gated]
    figure ${name}_gated_nets_over $over
    figure ${name}_gated_net_length_um [format "%.1f at %s below %s, %s" $length $net $gate [routed_text $routed]]
    lappend summary [format "%s longest gated net %.1f um" $name $length]
  }
  if {[llength $ungated]} {
    lassign [lindex [lsort -real -decreasing -index 0 $ungated] 0] length net routed
    figure ${name}_ungated_net_length_um [format "%.1f at %s, %s" $length $net [routed_text $routed]]
  }
}

# slew at every pin of the trees, by kind of pin. At the typical corner the
# port, every input and every gate output are held to the clock-pin target, as
# sign-off holds the clock pins, but only on extracted or given wires, since the
# placement estimate puts the tree's slews far above it. A buffer's output is
# only reported, because the slew at its loads is never lower.
set input_slews {}
set judge_slews [expr {$corner eq $input_slew_corner && ![string match estimated* $parasitics]}]
proc pin_kind {pin sink} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $sink [get_full_name $pin]]} { return [expr {[is_memory $cell] ? "memory_clock" : "register_clock"}] }
  set side [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  if {[get_property $cell is_clock_gate]} { return [expr {$side eq "input" ? "gate_clock" : "gate_output"}] }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer_$side }
  return logic_$side
}
set broad_kinds {
  port port register_clock clock_pin memory_clock clock_pin gate_clock gate gate_output gate
  buffer_input buffer buffer_output buffer logic_input logic logic_output logic
}
dict for {name pins} $tree_pins {
  set sink {}
  foreach pin [dict get $sinks $name] { dict set sink [get_full_name $pin] 1 }
  set limit ""
  foreach {clock slew} $clock_slew_limits {
    if {$clock eq $name && ($limit eq "" || $slew < $limit)} { set limit $slew }
  }
  set worst {}
  set worst_broad {}
  set over 0
  set input_worst 0.0
  set sink_worst 0.0
  set judged {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set kind [pin_kind $pin $sink]
    set broad [dict get $broad_kinds $kind]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {![dict exists $worst_broad $broad] || $slew > [lindex [dict get $worst_broad $broad] 0]} {
      dict set worst_broad $broad [list $slew [get_full_name $pin]]
    }
    if {$limit ne "" && $slew > $limit && [incr over] <= 10} {
      fail [format "%s slew %.3f ns at %s, over %.3f" $name $slew [get_full_name $pin] $limit]
    }
    if {$judge_slews && $kind ni {buffer_output logic_output} && $slew > $input_slew} {
      lappend judged [list $slew [get_full_name $pin] $kind]
    }
    if {$kind eq "port" || [get_property $pin direction] ne "input"} continue
    set input_worst [expr {max($input_worst, $slew)}]
    if {$broad in {clock_pin gate}} { set sink_worst [expr {max($sink_worst, $slew)}] }
  }
  if {$over > 10} { fail "$name has [expr {$over - 10}] more pins over its slew limit" }

  # worst first, so that the capped list shows them
  set judged [lsort -real -decreasing -index 0 $judged]
  foreach item [lrange $judged 0 9] {
    lassign $item slew pin kind
    set side [expr {$kind eq "port" ? "port" : ([string match *_output $kind] ? "output" : "input")}]
    fail [format "%s %s slew %.3f ns at %s (%s), over %.3f" $name $side $slew $pin [string map {_ " "} $kind] $input_slew]
  }
  if {[llength $judged] > 10} { fail "$name has [expr {[llength $judged] - 10}] more tree pins over $input_slew" }

  dict set input_slews $name [list $sink_worst $input_worst [llength $judged]]
  figure ${name}_pins [llength $pins]
  set highest 0.0
  dict for {kind found} $worst_broad {
    figure ${name}_${kind}_slew_ns [format "%.3f at %s" {*}$found]
    set highest [expr {max($highest, [lindex $found 0])}]
  }
  foreach kind {buffer_input buffer_output logic_input logic_output gate_clock gate_output register_clock memory_clock} {
    if {[dict exists $worst $kind]} { figure ${name}_${kind}_slew_ns [format "%.3f at %s" {*}[dict get $worst $kind]] }
  }
  if {$limit eq ""} {
    puts "NOTE $name: the constraints set no clock-path slew limit"
  } else {
    figure ${name}_slew_limit_ns $limit
  }
  lappend summary [format "%s slew %.3f%s" $name $highest [expr {$limit eq "" ? "" : " of $limit"}]]
}

# insertion delay at registers and memories
proc arrival {pin} { get_property $pin arrival_max_rise }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set arrival_of {}
set clock_of {}
set register_mean {}
dict for {name pins} $sinks {
  set registers {}
  set macros {}
  set timed {}
  foreach pin $pins {
    set at [arrival $pin]
    if {$at eq "" || $at eq "INF" || $at eq "-INF"} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set arrival_of [get_full_name $pin] $at
    dict set clock_of [get_full_name $pin] $name
    if {[is_memory [get_cells -of_objects $pin]]} {
      lappend macros $at
    } else {
      lappend registers $at
      lappend timed [list $at [get_full_name $pin]]
    }
  }
  foreach {kind values} [list registers $registers memories $macros] {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    figure ${name}_${kind}_latency_ns [format "%.3f to %.3f, mean %.3f, skew %.3f" $low $high [mean $values] [expr {$high - $low}]]
    lappend summary [format "%s %s %.3f-%.3f" $name $kind $low $high]
  }
  if {[llength $registers]} { dict set register_mean $name [mean $registers] }

  # spread over the registers alone, as sign-off takes its clock skew
  if {[llength $timed]} {
    set timed [lsort -real -index 0 $timed]
    lassign [lindex $timed 0] early early_pin
    lassign [lindex $timed end] late late_pin
    figure ${name}_register_spread_ns [format "%.3f from %s at %.3f to %s at %.3f" [expr {$late - $early}] $early_pin $early $late_pin $late]
    lappend summary [format "%s spread %.3f" $name [expr {$late - $early}]]
  }
}
if {[dict size $register_mean] > 1} {
  set means [dict values $register_mean]
  set apart [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  figure trees_apart_ns [format "%.3f" $apart]
  lappend summary [format "trees %.3f apart" $apart]
}

# skew between registers joined by a path, taken as the capture register's
# clock arrival less the launch register's over the worst setup and the worst
# hold path of every register endpoint. Paths from ports and memories, and
# those to ports, memories and gates, have no pair of registers and are left out.
set path_skew_limit 0.150
set path_skew_corner slow_1p08V_125C
proc clock_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[dict exists $::arrival_of [get_full_name $pin]]} { return [get_full_name $pin] }
  }
  return ""
}
proc register_clock {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return "" }
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell] || [get_property $cell is_clock_gate] || ![dict exists $::register_cells [get_full_name $cell]]} { return "" }
  clock_pin $cell
}
set pairs {}
foreach {side check} {max setup min hold} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end check_role] ni [list $check "latch $check"]} continue
    set endpoint [get_property $end endpoint]
    set capture [register_clock $endpoint]
    set launch [register_clock [get_property $end startpoint]]
    if {$capture eq "" || $launch eq "" || [dict exists $ends [get_full_name $endpoint]]} continue
    dict set ends [get_full_name $endpoint] 1
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    dict set pairs [list $launch $capture] [list $skew $launch $capture $check]
  }
  figure path_skew_${check}_paths [dict size $ends]
}
if {![dict size $pairs]} {
  fail "no path joins two registers"
} else {
  set ranked [lsort -real -index 0 [dict values $pairs]]
  set by_size [lsort -real -decreasing -index 0 [lmap item $ranked { linsert $item 0 [expr {abs([lindex $item 0])}] }]]
  foreach {kind item} [list most_positive [lindex $ranked end] most_negative [lindex $ranked 0] largest [lrange [lindex $by_size 0] 1 end]] {
    figure path_skew_${kind}_ns [format "%.3f from %s to %s, %s" {*}$item]
  }
  lappend summary [format "path skew %+.3f to %+.3f" [lindex $ranked 0 0] [lindex $ranked end 0]]

  # judged at the slow corner, where the tree's delays and their spread are largest
  if {$corner eq $path_skew_corner && ![string match estimated* $parasitics]} {
    set over 0
    foreach item $by_size {
      lassign $item size skew launch capture check
      if {$size <= $path_skew_limit} break
      if {[incr over] <= 10} {
        fail [format "path skew %.3f ns from %s to %s (%s), over %.3f" $skew $launch $capture $check $path_skew_limit]
      }
    }
    if {$over > 10} { fail "[expr {$over - 10}] more register pairs joined by a path are over $path_skew_limit ns apart" }
    figure path_skew_pairs_over $over
  } else {
    puts "NOTE path skew is judged against $path_skew_limit only at $path_skew_corner on extracted or given wires"
  }
}

# gates, buffers and gated registers
# the lane, unpacker and packer gates (unit gates below) are the wrappers named
# u_clock_gate, and every other gate is a bank gate
set unit_gates *.u_clock_gate.u_cell
proc center {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc spread {values} {
  format "%.3f to %.3f, mean %.3f over %d" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] [llength $values]
}
set tree_summary {}
dict for {name gates} $tree_gates {
  set bank 0
  dict for {gate cell} $gates {
    if {![string match $unit_gates $gate]} { incr bank }
  }
  figure ${name}_bank_gates $bank
  figure ${name}_unit_gates [expr {[dict size $gates] - $bank}]
  figure ${name}_buffers [dict get $tree_cells $name buffer]
  if {[dict get $tree_cells $name logic]} { figure ${name}_logic_cells [dict get $tree_cells $name logic] }
  set line [format "%s %d bank and %d unit gates, %d buffers" $name $bank [expr {[dict size $gates] - $bank}] [dict get $tree_cells $name buffer]]

  # registers behind a gate against the rest, and each gate's own registers
  set gated {}
  set ungated {}
  set nearest {}
  set behind {}
  foreach pin [dict get $sinks $name] {
    set cell [get_cells -of_objects $pin]
    if {[is_memory $cell] || ![dict exists $arrival_of [get_full_name $pin]]} continue
    set at [dict get $arrival_of [get_full_name $pin]]
    set above [dict get $gates_above [get_full_name $pin]]
    if {![llength $above]} {
      lappend ungated $at
      continue
    }
    lappend gated $at
    dict lappend nearest [lindex $above end] $cell
    foreach gate $above { dict lappend behind $gate $cell }
  }
  foreach {kind values} [list gated $gated ungated $ungated] {
    if {![llength $values]} continue
    figure ${name}_${kind}_latency_ns [spread $values]
    append line [format ", %s %.3f-%.3f mean %.3f" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  if {[llength $gated] && [llength $ungated]} {
    figure ${name}_gated_later_ns [format "%.3f" [expr {[mean $gated] - [mean $ungated]}]]
  }

  # loads on each gate output, which the net fanout above also judges
  set fanouts {}
  set straight 0
  set distances {}
  dict for {gate cell} $gates {
    set loads {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[catch {get_nets -quiet -of_objects $output} net] || $net in {"" NULL}} continue
      lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    lappend fanouts [list [llength $loads] $gate]
    foreach load $loads {
      if {[dict exists $register_pins [get_full_name $load]]} { incr straight; break }
    }

    # a gate that drives only other gates is measured to all registers below it
    if {[dict exists $nearest $gate]} {
      set registers [dict get $nearest $gate]
    } elseif {[dict exists $behind $gate]} {
      set registers [dict get $behind $gate]
    } else {
      fail "$name gate $gate clocks no register"
      continue
    }
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [center $register] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [center $cell] x y
    set distance [expr {abs($x - [mean $xs]) + abs($y - [mean $ys])}]
    set kind [expr {[string match $unit_gates $gate] ? "unit" : "bank"}]
    dict lappend distances $kind [list $distance $gate [llength $registers]]
  }
  if {![dict size $gates]} {
    lappend tree_summary $line
    continue
  }
  set fanouts [lsort -integer -index 0 $fanouts]
  figure ${name}_gate_fanout [format "%d to %d, %d gates drive registers straight" [lindex $fanouts 0 0] [lindex $fanouts end 0] $straight]
  figure ${name}_gate_fanout_max [format "%d at %s" {*}[lindex $fanouts end]]
  append line ", gate fanout [lindex $fanouts end 0]"

  # manhattan distance from each gate to the centre of its registers
  foreach {kind shown} {bank 5 unit 3} {
    if {![dict exists $distances $kind]} continue
    set items [lsort -real -decreasing -index 0 [dict get $distances $kind]]
    set values [lmap item $items { lindex $item 0 }]
    figure ${name}_${kind}_gate_distance_um [format "mean %.1f, max %.1f over %d gates" [mean $values] [lindex $values 0] [llength $values]]
    foreach item [lrange $items 0 [expr {$shown - 1}]] {
      figure [lindex $item 1]_distance_um [format "%.1f to the centre of %d registers" [lindex $item 0] [lindex $item 2]]
    }
    append line [format ", %s gates mean %.1f max %.1f um from their registers" $kind [mean $values] [lindex $values 0]]
  }
  lappend tree_summary $line
}
if {$corner eq $input_slew_corner && !$judge_slews} {
  puts "NOTE tree slews are not judged against $input_slew on wires $parasitics"
}
dict for {name slews} $input_slews {
  lassign $slews sink_slew input_slew_worst slews_over
  figure ${name}_clock_pin_slew_ns [format "%.3f" $sink_slew]
  figure ${name}_input_slew_ns [format "%.3f" $input_slew_worst]
  if {$judge_slews} { figure ${name}_pins_over_slew $slews_over }
  lappend tree_summary [format "%s clock pins slew %.3f, every tree input %.3f%s" $name $sink_slew $input_slew_worst \
    [expr {$judge_slews ? ", $slews_over pins over $input_slew" : ""}]]
}

# registers on each port interface, within a limit of their mean
proc port_registers {inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[sta::object_type $pin] ne "Pin"} continue
      set cell [get_cells -of_objects $pin]
      if {![is_memory $cell]} { lappend found [clock_pin $cell] }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[sta::object_type $pin] ne "Pin"} continue
      set cell [get_cells -of_objects $pin]
      if {![is_memory $cell]} { lappend found [clock_pin $cell] }
    }
  }
  lsort -unique [lsearch -all -inline -not $found {}]
}
set interfaces {
  contone s_axis_*
  drop m_axis_*
  register s_axi_*
  scan scan_*
}
set port_worst 0.0
foreach {interface pattern} $interfaces {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set registers [port_registers $inputs $outputs]
  if {![llength $registers]} {
    puts "NOTE $interface: no register is timed from or to its ports in $mode mode"
    continue
  }
  set by_clock {}
  foreach pin $registers { dict lappend by_clock [dict get $clock_of $pin] $pin }
  dict for {name pins} $by_clock {
    set times [lmap pin $pins { dict get $arrival_of $pin }]
    set center [mean $times]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins time $times {
      if {abs($time - $center) > $worst} { set worst [expr {abs($time - $center)}]; set worst_pin $pin }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure ${interface}_${name}_registers [llength $pins]
    figure ${interface}_${name}_latency_ns [format "%.3f to %.3f, mean %.3f, skew %.3f" $low $high $center [expr {$high - $low}]]
    set port_worst [expr {max($port_worst, $worst)}]
    if {$worst > $port_spread} {
      fail [format "%s registers on %s: %s is %.3f ns from their mean, over %.3f" $interface $name $worst_pin $worst $port_spread]
    }
  }
}
lappend summary [format "port registers within %.3f of their mean" $port_worst]

# each memory clocked ahead of the registers on its pins' nets, buffers
# between them included, since repair puts them there
proc registers_through_buffers {pin} {
  # forward from an output to the loads, back from an input to the driver
  set forward [expr {[get_property $pin direction] eq "output"}]
  set found {}
  set front [list $pin]
  set seen {}
  while {[llength $front]} {
    set here [lindex $front 0]
    set front [lrange $front 1 end]
    if {[catch {get_nets -quiet -of_objects $here} net] || $net in {"" NULL}} continue
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach other [get_pins -quiet -of_objects $net -filter "direction == [expr {$forward ? "input" : "output"}]"] {
      set cell [get_cells -of_objects $other]
      if {$cell eq "" || [is_memory $cell] || [get_property $cell is_clock_gate]} continue
      if {[dict exists $::register_cells [get_full_name $cell]]} {
        lappend found [clock_pin $cell]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"]
      }
    }
  }
  return $found
}

set leads {}
foreach cell [get_cells -quiet * -filter "is_memory || is_macro"] {
  set memory [get_full_name $cell]
  set memory_clock [clock_pin $cell]
  if {$memory_clock eq ""} {
    fail "no clock reaches $memory"
    continue
  }
  set around {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_full_name $pin] ne $memory_clock} { lappend around {*}[registers_through_buffers $pin] }
  }
  set around [lsort -unique [lsearch -all -inline -not $around {}]]
  if {![llength $around]} {
    fail "no register on the nets of $memory"
    continue
  }
  set lead [expr {[mean [lmap pin $around { dict get $arrival_of $pin }]] - [dict get $arrival_of $memory_clock]}]
  figure ${memory}_lead_ns [format "%.3f over %d registers" $lead [llength $around]]
  lappend leads $lead
  lassign $memory_lead least most
  if {$corner eq $memory_lead_corner && ($lead < $least || $lead > $most)} {
    fail [format "%s is clocked %.3f ns ahead of its registers, outside %.2f to %.2f" $memory $lead $least $most]
  }
}

if {[llength $leads]} {
  lappend summary [format "memory lead %.3f-%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
puts "summary $mode $corner: [join $summary {, }]"
puts "summary $mode $corner tree: [join $tree_summary {; }]"

if {$failures} {
  puts "clock check fails: $failures findings in $mode mode at $corner"
} else {
  puts "clock check passes in $mode mode at $corner"
}
