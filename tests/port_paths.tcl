set corners $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc $::env(PATHS_SDC)
source flow/settings.tcl
read_spef [corner_parasitics $corners]

proc edge {transition} {
  return [dict get {^ rise v fall} $transition]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# keeps the worst value of each arc, with the path that gives it
proc keep {key value worse from to} {
  global arcs
  if {![dict exists $arcs $key] || ($worse eq "max" ? $value > [lindex [dict get $arcs $key] 0] : $value < [lindex [dict get $arcs $key] 0])} {
    dict set arcs $key [list $value $from $to]
  }
}

set table [open $::env(PATHS_OUT) w]
puts $table "mode\t$mode"
puts $table "corner\t$corners"
puts $table "constraints\t$::env(PATHS_SDC)"
puts $table "parasitics\t[corner_parasitics $corners]"

# input ports: setup and hold at the port, as the timing model states them against
# the clock at the port, from every register that the port reaches
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set arcs {}
  set other {}
  foreach {check delay} {setup max hold min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || [$end check_role] ne $check} {
          dict incr other [expr {[$end is_path_delay] ? "path_delay" : [string map {" " _} [$end check_role]]}]
          continue
        }
        set points [get_property $end points]
        if {[get_full_name [get_property [lindex $points 0] pin]] ne $name} {
          error "the $check path from $name does not begin at the port"
        }
        set data [expr {[ns [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
        set clock [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
        set margin [ns [$end margin]]
        set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock + $margin - $data}]
        set key [list $check $transition [get_name [get_property $end endpoint_clock]] [edge [[$end target_clk_edge] transition]]]
        keep $key $value max $name [get_full_name [get_property $end endpoint]]
      }
    }
  }
  dict for {key arc} $arcs { puts $table [join [list arc $name input {*}$key {*}[lreplace $arc 0 0 [format %.6f [lindex $arc 0]]]] \t] }
  dict for {role count} $other { puts $table [join [list other $name input $role $count] \t] }
  if {![dict size $arcs]} { puts $table [join [list none $name input] \t] }
}

# output ports: the clock-to-output delay from the clock edge at its port, late and
# early, from every register that reaches the port
foreach port [all_outputs] {
  set name [get_full_name $port]
  set arcs {}
  set other {}
  # every register launches on a rising clock edge
  if {[llength [find_timing_paths -fall_from [all_clocks] -to $port -path_delay min_max]]} {
    error "$name is reached from a falling clock edge"
  }
  foreach {check delay worse} {late max max early min min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000] {
        set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
        if {![$end is_output_delay] || [string first / $start] < 0} {
          dict incr other [expr {[$end is_output_delay] ? "from_port" : [string map {" " _} [$end check_role]]}]
          continue
        }
        keep [list $check $transition [get_name [get_property $end startpoint_clock]] rise] [ns [$end data_arrival_time]] $worse $start $name
      }
    }
  }
  dict for {key arc} $arcs { puts $table [join [list arc $name output {*}$key {*}[lreplace $arc 0 0 [format %.6f [lindex $arc 0]]]] \t] }
  dict for {role count} $other { puts $table [join [list other $name output $role $count] \t] }
  if {![dict size $arcs]} { puts $table [join [list none $name output] \t] }
}
puts $table "end"
close $table
puts "port paths of $mode at $corners written to $::env(PATHS_OUT)"
