set corners $::env(ARC_CORNER)
source flow/setup.tcl
source flow/corners.tcl
read_db build/flow/6_final.odb
read_sdc build/handoff/ports/shift.sdc
source flow/settings.tcl
read_spef [corner_parasitics $corners]

# the port's setup figure as the port-path table states it
proc setup_figure {} {
  set end [lindex [find_timing_paths -fall_from s_axi_rready -path_delay max -group_path_count 10 -endpoint_path_count 1] 0]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set data [expr {[$end data_arrival_time] * 1e9 - $start}]
  set clock [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
  list [expr {$data - $clock + [$end margin] * 1e9}] $end
}

# The named cause: the timer gives the nand3b's output the edge of its other inputs,
# where a model of the port's own path would use the path's edge. Cutting the other
# inputs' arcs leaves the path's own edge, so the figure must then meet the Liberty arc.
lassign [setup_figure] merged end
set gate ""
foreach point [get_property $end points] {
  set pin [get_property $point pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "sg13g2_nand3b_1" && [get_property $pin direction] eq "input"} {
    set gate $cell
    set input [get_property $pin lib_pin_name]
  }
}
if {$gate eq ""} { error "no nand3b on the setup path of s_axi_rready" }
set output [get_pins [get_full_name $gate]/Y]
set edge_merged [get_property $output slew_max_fall]
foreach other {A_N B C} {
  if {$other ne $input} { set_disable_timing -from $other -to Y $gate }
}
lassign [setup_figure] own
puts [format "merged slew %s: nand3b %s from %s, output fall edge %.4f ns, setup figure %.6f ns" $corners [get_full_name $gate] $input $edge_merged $merged]
puts [format "merged slew %s: other inputs cut, output fall edge %.4f ns, setup figure %.6f ns" $corners [get_property $output slew_max_fall] $own]
