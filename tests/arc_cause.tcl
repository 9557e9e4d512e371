set corners $::env(ARC_CORNER)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc build/handoff/ports/shift.sdc
source flow/settings.tcl
read_spef [corner_parasitics $corners]

set port s_axi_rready

# the worst setup figure of the port over every endpoint, as the port-path table states it
proc port_figure {port transition} {
  set worst ""
  foreach end [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end check_role] ne "setup"} { continue }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[$end data_arrival_time] * 1e9 - $start}]
    set clock [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
    set value [expr {$data - $clock + [$end margin] * 1e9}]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# the setup table's row at zero clock transition, as {slew value} pairs of the constrained pin
proc view_row {file port transition} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pin [string first "pin(\"$port\")" $text]
  set next [string first "pin(" $text [expr {$pin + 1}]]
  set setup [string first "timing_type : setup_rising;" $text $pin]
  if {$pin < 0 || $setup < 0 || ($next >= 0 && $setup > $next)} { error "$file has no setup arc of $port" }
  set body [string range $text $setup end]
  if {![regexp [string map [list EDGE $transition] {EDGE_constraint\((\w+)\) \{\s*values\("([^"]*)"}] $body -> template row]} {
    error "$file has no $transition setup table of $port"
  }
  if {![regexp [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_2\("([^"]*)"}] $text -> slews]} {
    error "$file has no constrained pin axis in $template"
  }
  set pairs {}
  foreach slew [split $slews ,] value [split $row ,] { lappend pairs $slew $value }
  return $pairs
}

proc report_arc {label file port transition} {
  set row [view_row $file $port $transition]
  set arc [lindex $row 1]
  set figure [port_figure $port $transition]
  puts [format "arc cause %s %s %s: view %.5f ns, port path %.6f ns, apart %.2f ps" \
    $::corners $label $transition $arc $figure [expr {($arc - $figure) * 1000}]]
  return $row
}

# views as release 1.4 wrote them, whose shift constraints set no slew limit; the
# library's own limit, where the writer's axes then ended, stands in for none
set folder build/handoff/ports
set_max_transition 2.50677 [current_design]
write_timing_model -library_name halftone_engine_shift_$corners $folder/arc_unlimited.$corners.lib
foreach transition {rise fall} {
  set unlimited($transition) [report_arc unlimited $folder/arc_unlimited.$corners.lib $port $transition]
}

# The named cause: the shift constraints set no max transition, so the writer's slew
# axes run to the library's 2.5 ns where the functional views stop at 1.0 ns. With the
# functional limit the fall arc must land on the port path and the rise arc stay put.
set_max_transition 1.0 [current_design]
write_timing_model -library_name halftone_engine_shift_$corners $folder/arc_limited.$corners.lib
foreach transition {rise fall} {
  set limited [report_arc limited $folder/arc_limited.$corners.lib $port $transition]
  foreach {slew value} $limited {
    if {[dict exists $unlimited($transition) $slew]} {
      puts [format "arc cause %s %s at %s ns: unlimited %s, limited %s, moved %.2f ps" $corners $transition $slew \
        [dict get $unlimited($transition) $slew] $value [expr {($value - [dict get $unlimited($transition) $slew]) * 1000}]]
    }
  }
}
