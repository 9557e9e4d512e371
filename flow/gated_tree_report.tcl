# usage: REPORT_DB=DATABASE REPORT_CORNER=CORNER [REPORT_SPEF=FILE] REPORT_OUT=FILE TOOL flow/gated_tree_report.tcl
# one corner a session, since several corners in one session mix their clock arrivals
set corners $::env(REPORT_CORNER)
source flow/setup.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/settings.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "read from $::env(REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_OUT) w]
proc line {args} {
  puts $::out [format {*}$args]
}
line "database %s, corner %s, parasitics %s" $::env(REPORT_DB) $corners $parasitics

# the database escapes brackets in names, the timer does not
proc clean {name} { string map {\\ ""} $name }
proc master_of {inst} { [$inst getMaster] getName }
proc is_gate {inst} { string match sg13g2_slgcp* [master_of $inst] }
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv)_} [master_of $inst] }
proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && ![is_gate $inst] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
}
proc is_unit_gate {inst} { string match *.u_clock_gate.u_cell [$inst getName] }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double($::dbu)}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# each gate's branch: its nets through buffers and inverters, its registers, and the gates below it
set branch_nets {}
set bank {}
set gates_below {}
set gate_of {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set gate [clean [$inst getName]]
  dict set branch_nets $gate {}
  dict set bank $gate {}
  dict set gates_below $gate {}
  set front [list [output_net $inst]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} continue
    dict lappend branch_nets $gate $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_gate $load]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict lappend gates_below $gate [clean [$load getName]] }
      } elseif {[is_register $load]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend bank $gate $load
          dict set gate_of [clean [$load getName]] $gate
        }
      } elseif {[is_buffer $load]} {
        lappend front [output_net $load]
      }
    }
  }
}

# kind of clock behind each register: none, a unit gate, a bank gate, or a bank gate behind a unit gate
set above_gate {}
dict for {gate below} $gates_below {
  foreach other $below { dict set above_gate $other $gate }
}
proc register_kind {name} {
  if {![dict exists $::gate_of $name]} { return ungated }
  set gate [dict get $::gate_of $name]
  if {[string match *.u_clock_gate.u_cell $gate]} { return unit }
  if {[dict exists $::above_gate $gate]} { return bank_in_unit }
  return bank
}
proc unit_of {name} {
  regsub {\.[^.]*$} $name {} unit
  regsub {^(g_lane\[\d\]|g_pair\[\d\])\..*$} $unit {\1} short
  if {$short ne $unit} { regsub {^(g_lane\[\d\]\.u_lane\.u_\w+|g_lane\[\d\]\.u_\w+|g_pair\[\d\]\.u_\w+).*$} $unit {\1} unit }
  return $unit
}

# bank gates: bank box, farthest register, longest branch net
set rows {}
dict for {gate registers} $bank {
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  if {[is_unit_gate $inst] || ![llength $registers]} continue
  lassign [center $inst] gx gy
  set xs {}
  set ys {}
  set far 0.0
  foreach register $registers {
    lassign [center $register] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
  }
  set longest 0.0
  set longest_net ""
  set longest_routed 0.0
  foreach net [dict get $branch_nets $gate] {
    set length [half_perimeter $net]
    if {$length > $longest} {
      set longest $length
      set longest_net [clean [$net getName]]
      set longest_routed [routed_length $net]
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend rows [list $gate [llength $registers] $width $height $far $longest $longest_net $longest_routed \
    [expr {abs($gx - [mean $xs]) + abs($gy - [mean $ys])}]]
}
if {[llength $rows]} {
  line ""
  line "bank gates: %d" [llength $rows]
  foreach {index label} {4 "farthest register from its gate" 5 "longest branch net (half perimeter)" 2 "bank width"} {
    set values [lmap row $rows { lindex $row $index }]
    set over 0
    foreach value $values { if {$value > 200.0} { incr over } }
    line "%s: mean %.1f um, max %.1f um, %d of %d over 200 um" $label [mean $values] [tcl::mathfunc::max {*}$values] $over [llength $values]
  }
  line "gate distance from its bank's centre: mean %.1f um, max %.1f um" [mean [lmap row $rows { lindex $row 8 }]] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 8 }]]
  line ""
  line "%-62s %5s %14s %9s %9s %9s  %s" "bank gate, widest 20" flops "box w x h um" "farthest" "net hpwl" "routed" "longest net"
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
    lassign $row gate count width height far longest net routed
    line "%-62s %5d %6.0f x %5.0f %9.1f %9.1f %9.1f  %s" $gate $count $width $height $far $longest $routed $net
  }

  # banks whose registers lie in two regions, split at the widest gap along x or y,
  # with the units on the far side of each part's data pins
  line ""
  line "banks in two regions (a gap of over 150 um between their registers)"
  foreach row $rows {
    set gate [lindex $row 0]
    set registers [dict get $bank $gate]
    set best_gap 0.0
    foreach axis {0 1} {
      set values [lsort -real [lmap register $registers { lindex [center $register] $axis }]]
      for {set k 1} {$k < [llength $values]} {incr k} {
        set gap [expr {[lindex $values $k] - [lindex $values [expr {$k - 1}]]}]
        if {$gap > $best_gap} {
          set best_gap $gap
          set cut [list $axis [expr {([lindex $values $k] + [lindex $values [expr {$k - 1}]]) / 2.0}]]
        }
      }
    }
    if {$best_gap <= 150.0} continue
    lassign $cut axis at
    set parts {low {} high {}}
    foreach register $registers {
      dict lappend parts [expr {[lindex [center $register] $axis] < $at ? "low" : "high"}] $register
    }
    set text {}
    foreach side {low high} {
      set members [dict get $parts $side]
      set units {}
      foreach register $members {
        set pins {}
        foreach iterm [$register getITerms] {
          if {[[$iterm getMTerm] getName] in {D Q}} { lappend pins [get_pins "[$register getName]/[[$iterm getMTerm] getName]"] }
        }
        set ends {}
        foreach pin $pins {
          if {[get_property $pin direction] eq "input"} {
            lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
          } else {
            lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
          }
        }
        foreach end $ends {
          if {[sta::object_type $end] ne "Pin"} continue
          set name [get_full_name [get_cells -of_objects $end]]
          if {$name eq [clean [$register getName]]} continue
          dict incr units [unit_of $name]
        }
      }
      set ranked [lrange [lsort -integer -decreasing -stride 2 -index 1 $units] 0 5]
      set center_x [mean [lmap register $members { lindex [center $register] 0 }]]
      set center_y [mean [lmap register $members { lindex [center $register] 1 }]]
      lappend text [format "%d flops at (%.0f, %.0f) joined to %s" [llength $members] $center_x $center_y $ranked]
    }
    line "%s: gap %.0f um along %s; %s" $gate $best_gap [expr {$axis ? "y" : "x"}] [join $text "; "]
  }
}

# clock arrival at each register, by kind
set arrival {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set at [get_property $pin arrival_max_rise]
  if {$at eq "" || $at eq "INF"} continue
  dict set arrival [get_full_name $cell] $at
}
line ""
line "clock arrival by kind of register"
set by_kind {}
dict for {name at} $arrival { dict lappend by_kind [register_kind $name] $at }
dict for {kind values} $by_kind {
  line "%-14s %5d registers, %.3f to %.3f ns, mean %.3f" $kind [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}
line ""
line "clock arrival by unit, and by gates in series"
set by_unit {}
dict for {name at} $arrival {
  regexp {^(g_lane\[\d\]|g_pair\[\d\]|u_\w+)} $name -> unit
  dict lappend by_unit $unit $at
}
foreach unit [lsort [dict keys $by_unit]] {
  set values [dict get $by_unit $unit]
  line "%-22s %5d registers, %.3f to %.3f ns, mean %.3f" $unit [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}
set by_depth {}
dict for {name at} $arrival {
  dict lappend by_depth [dict get {ungated 0 unit 1 bank 1 bank_in_unit 2} [register_kind $name]] $at
}
foreach depth [lsort [dict keys $by_depth]] {
  set values [dict get $by_depth $depth]
  line "%d gates in series  %5d registers, mean %.3f ns" $depth [llength $values] [mean $values]
}
set all [dict values $arrival]
line "all registers: spread %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]

# each gate's own delay, its first buffer's, and the setup slack of its enable
line ""
line "gates: delay from clock pin to output, and from there through the first buffer, and enable setup slack"
set stage {}
set enables {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set name [clean [$inst getName]]
  set kind [expr {[is_unit_gate $inst] ? "unit" : ([dict exists $above_gate $name] ? "bank_in_unit" : "bank")}]
  set clock_at [get_property [get_pins $name/CLK] arrival_max_rise]
  set output_at [get_property [get_pins $name/GCLK] arrival_max_rise]
  dict lappend stage "$kind gate" [expr {$output_at - $clock_at}]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  set buffer [lsearch -all -inline [lmap pin $loads { get_full_name [get_cells -of_objects $pin] }] clk*]
  if {[llength $buffer] == 1} {
    dict lappend stage "$kind gate and first buffer" [expr {[get_property [get_pins [lindex $buffer 0]/X] arrival_max_rise] - $clock_at}]
  }
  set slack [get_property [get_pins $name/GATE] slack_max]
  if {$slack ne "" && $slack ne "INF"} { lappend enables [list $slack $name $kind] }
}
dict for {key values} $stage {
  line "%-30s %4d, %.3f to %.3f ns, mean %.3f" $key [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}
set enables [lsort -real -index 0 $enables]
line "enable setup slack: %d gates timed, worst %.3f ns" [llength $enables] [lindex $enables 0 0]
foreach entry [lrange $enables 0 4] {
  line "  %.3f  %s (%s)" {*}$entry
}

# worst hold paths between registers, by kind of launch and capture register
proc register_of_pin {pin} { get_full_name [get_cells -of_objects $pin] }
proc end_kind {object} {
  if {[sta::object_type $object] ne "Pin"} { return port }
  set name [register_of_pin $object]
  if {[dict exists $::arrival $name]} { return [register_kind $name] }
  return memory
}
set paths [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
set pairs {}
set listed {}
line ""
line "worst hold paths between registers (launch -> capture, clock arrivals and capture minus launch)"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[sta::object_type $start] ne "Pin" || [sta::object_type $end] ne "Pin"} continue
  if {[get_property $end lib_pin_name] ni {D SCD}} continue
  set launch [register_of_pin $start]
  set capture [register_of_pin $end]
  if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} continue
  set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  set key "[register_kind $launch] -> [register_kind $capture]"
  dict lappend pairs $key [list [get_property $path slack] $skew]
  lappend listed [list [get_property $path slack] $launch [dict get $arrival $launch] $capture [dict get $arrival $capture] $skew]
}
foreach entry [lrange [lsort -real -index 0 $listed] 0 11] {
  line "%7.3f  %-50s %.3f -> %-50s %.3f  %+.3f" {*}$entry
}
line ""
line "%-30s %6s %12s %14s" "of the 400 worst hold ends" paths "worst slack" "mean skew"
dict for {key values} $pairs {
  line "%-30s %6d %12.3f %+14.3f" $key [llength $values] [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]] \
    [mean [lmap value $values { lindex $value 1 }]]
}

# hold buffers by kind of launch and capture register, from the worst hold path through each
set placed {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set input [get_pins [$inst getName]/A]
  set found [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {![llength $found]} {
    dict incr placed "no path"
    continue
  }
  set path [lindex $found 0]
  set kind_launch [end_kind [get_property $path startpoint]]
  set kind_capture [end_kind [get_property $path endpoint]]
  dict incr placed "$kind_launch -> $kind_capture"
}
line ""
line "hold buffers by the worst hold path through them"
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $placed] {
  line "%-30s %5d" $key $count
}
close $out
puts "report written to $::env(REPORT_OUT)"
