source flow/corners.tcl
set corner $::env(SCAN_ENABLE_CORNER)
set sdc $::env(SCAN_ENABLE_SDC)

foreach library [corner_libraries $corner] { read_liberty $library }
read_verilog build/handoff/halftone_engine.v
link_design halftone_engine
read_spef [corner_parasitics $corner]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "constraints $sdc"
puts "corner $corner"

# the scan_en tree, through its buffers, inverters and delay cells, down to the
# test enables of the scan flip-flops and bank clock gates
set ends {}
set nets [get_nets scan_en]
set stages 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr stages
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $pin lib_pin_name] eq "SCE"} {
      lappend ends $pin
    } else {
      puts "FAIL scan_en reaches [get_full_name $pin] ($master), which is no test enable"
      exit 1
    }
  }
}
if {![llength $ends]} {
  puts "FAIL scan_en reaches no test enable"
  exit 1
}

# each test enable must be timed in setup and hold against the clock of its cell
set failures 0
set untimed 0
set worst {max {1e9 ""} min {1e9 ""}}
set counts {}
foreach pin $ends {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match sg13g2_slgcp* [get_property $cell ref_name]] ? "gate" : "flop"}]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  dict incr counts "$kind [join $clocks ,]"
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      incr untimed
      if {$untimed <= 10} { puts "FAIL [get_full_name $pin] has no $side path from scan_en" }
      continue
    }
    if {$slack < [lindex [dict get $worst $side] 0]} { dict set worst $side [list $slack [get_full_name $pin]] }
  }
}
dict for {key count} $counts { puts "scan_en reaches $count test enables of kind and clock $key" }
puts "scan_en tree: $stages buffers and delay cells, [llength $ends] test enables"
if {$untimed} {
  puts "FAIL $untimed setup or hold checks of test enables are not timed from scan_en"
  incr failures
}
foreach {side check} {max setup min hold} {
  lassign [dict get $worst $side] slack pin
  if {$pin eq ""} continue
  puts [format "%s worst %.3f ns at %s" $check $slack $pin]
  if {$slack < 0} {
    puts "FAIL $check of scan_en misses at $pin"
    incr failures
  }
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 3
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 3
if {$failures} {
  puts "scan enable check fails"
  exit 1
}
puts "scan enable check passes"
