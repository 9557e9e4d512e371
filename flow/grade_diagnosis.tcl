# usage: GRADE_DB=DATABASE GRADE_SPEF=FILE GRADE_SDC=FILE GRADE_OUT=PREFIX [GRADE_REACH=8.0] TOOL flow/grade_diagnosis.tcl
# writes PREFIX.classes.tsv, PREFIX.paths.tsv, PREFIX.memories.tsv and PREFIX.paths.rpt

set corners slow_1p08V_125C
source flow/setup.tcl
read_db $::env(GRADE_DB)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)
set prefix $::env(GRADE_OUT)
file mkdir [file dirname $prefix]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 3

# every endpoint's worst setup path below this slack is classified
set reach [expr {[info exists ::env(GRADE_REACH)] ? $::env(GRADE_REACH) : 8.0}]
set worst_count 3

proc is_memory_pin {pin} {
  expr {[sta::object_type $pin] eq "Pin" && [string match *u_macro/* [get_full_name $pin]]}
}
proc is_gate_pin {pin} {
  expr {[sta::object_type $pin] eq "Pin" && [string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]}
}
proc port_class {name} {
  foreach {pattern class} {s_axis_* contone m_axis_* drop s_axi_* register_file scan_* scan rst_* reset} {
    if {[string match $pattern $name]} { return $class }
  }
  return other_port
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_property $clock name]}
}

# class of a path from its ends and clocks
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  # a top-level port is the one end without an instance in its name
  if {![string match */* $start_name]} { return "[port_class $start_name] input" }
  if {![string match */* $end_name]} { return "[port_class $end_name] output" }
  if {[string match rst_* $start_name] || [string match *RESET_B $end_name]} { return reset }
  if {[is_memory_pin $start]} { return "memory read" }
  if {[is_memory_pin $end]} { return "memory address and write data" }
  if {[is_gate_pin $end]} { return "clock-gate enable" }
  if {$start_clock ne $end_clock} { return "between clocks" }
  if {$start_clock eq "clk_axi"} { return "inside clk_axi" }
  if {[regexp {^g_lane\[\d\]\.u_lane\.(u_quantizer|u_coverage_tracker|u_bias_unit)\.} $end_name]} { return "lane recurrence" }
  return "other clk_core"
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# the data part of a path: cells, wire, worst transition, clock arrivals at both ends
proc path_shape {path} {
  set cells 0
  set small 0
  set wire 0.0
  set slew 0.0
  set longest 0.0
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[sta::object_type $pin] ne "Pin"} continue
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    incr cells
    if {[regexp {_1$} [get_property $cell ref_name]]} { incr small }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      set length [net_length $net]
      set wire [expr {$wire + $length}]
      set longest [expr {max($longest, $length)}]
    }
  }
  # the worst transition of the data part, read off the report's slew column
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable text { report_checks -from $start -to $end -path_delay max -fields {slew cap fanout} -format full -digits 4 }
  foreach line [split $text \n] {
    if {[string match *data\ arrival\ time* $line]} break
    if {[regexp {^\s*\d+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]} $line -> value] ||
        [regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]} $line -> value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return [list $cells $small $wire $longest $slew]
}

# clock arrival at a register, memory or gate of a path's end, without derates
proc clock_pin_of {pin} {
  if {[sta::object_type $pin] ne "Pin"} { return "" }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK A_CLK GATE} {
    set clock [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock ne "" && $name ne [get_property $pin lib_pin_name]} { return $clock }
  }
  return ""
}
proc clock_arrival {pin} {
  set clock [clock_pin_of $pin]
  if {$clock eq ""} { return "" }
  set at [get_property $clock arrival_max_rise]
  if {$at in {"" INF -INF}} { return "" }
  format %.3f $at
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $reach -sort_by_slack]
puts "paths within $reach ns: [llength $paths]"

set classes {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} { dict set classes $class [dict create count 0 failing 0 tns 0.0 worst $slack worst_paths {}] }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {[llength $worst_paths] < $::worst_count} { lappend worst_paths $path }
  }
}

set table [open $prefix.classes.tsv w]
puts $table "class\tendpoints_within_${reach}_ns\tfailing\ttns_ns\tworst_slack_ns"
dict for {class entry} $classes {
  puts $table [format "%s\t%d\t%d\t%.3f\t%.3f" $class [dict get $entry count] [dict get $entry failing] [dict get $entry tns] [dict get $entry worst]]
}
close $table

set table [open $prefix.paths.tsv w]
set report $prefix.paths.rpt
close [open $report w]
puts $table "class\tslack_ns\tstartpoint\tendpoint\tcells\tsize_1_cells\twire_um\tlongest_net_um\tworst_slew_ns\tlaunch_clock_ns\tcapture_clock_ns\tskew_ns"
dict for {class entry} $classes {
  foreach path [dict get $entry worst_paths] {
    lassign [path_shape $path] cells small wire longest slew
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_arrival $start]
    set capture [clock_arrival $end]
    set skew [expr {$launch ne "" && $capture ne "" ? [format %.3f [expr {$capture - $launch}]] : ""}]
    puts $table [format "%s\t%.3f\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.3f\t%s\t%s\t%s" $class [get_property $path slack] \
      [get_full_name $start] [get_full_name $end] $cells $small $wire $longest $slew $launch $capture $skew]
    set fields [list -fields {slew cap fanout} -format full_clock_expanded -digits 3]
    with_output_to_variable text { report_checks -from $start -to $end -path_delay max {*}$fields }
    set out [open $report a]
    puts $out "class: $class\n$text"
    close $out
  }
}
close $table

# each memory's clock lead over the registers on its pins, with its read and input slack
# each memory's read and input slack with derates, then its clock lead over
# the registers on its pins without them, as the clock check reads it
set memory_cells [get_cells -hierarchical *u_macro]
set slacks {}
foreach cell $memory_cells {
  set read [get_property [lindex [find_timing_paths -from [get_pins [get_full_name $cell]/A_CLK] -path_delay max -group_path_count 1] 0] slack]
  set input [get_property [lindex [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] -path_delay max -group_path_count 1] 0] slack]
  dict set slacks [get_full_name $cell] [list $read $input]
}
unset_timing_derate
report_worst_slack -max -digits 3

set table [open $prefix.memories.tsv w]
puts $table "memory\tlead_ns\tregisters\tread_slack_ns\tinput_slack_ns"
foreach cell $memory_cells {
  set memory [get_full_name $cell]
  set clock_at [get_property [get_pins $memory/A_CLK] arrival_max_rise]
  set registers {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_full_name $pin] eq "$memory/A_CLK"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      set other_cell [get_cells -of_objects $other]
      if {[get_full_name $other_cell] eq $memory} continue
      if {[get_pins -quiet [get_full_name $other_cell]/CLK] ne ""} { lappend registers [get_full_name $other_cell] }
    }
  }
  set arrivals [lmap register [lsort -unique $registers] { get_property [get_pins $register/CLK] arrival_max_rise }]
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $clock_at}]
  lassign [dict get $slacks $memory] read input
  puts $table [format "%s\t%.3f\t%d\t%.3f\t%.3f" $memory $lead [llength $arrivals] $read $input]
}
close $table
puts "grade diagnosis written to $prefix.*"
