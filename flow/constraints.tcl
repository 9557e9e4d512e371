source flow/corners.tcl
set source_sdc $::env(HANDOFF_SOURCE)
set handoff_sdc $::env(HANDOFF_SDC)

# every corner at once, so that one reference pin serves them all
define_corners {*}[dict keys $timing_corners]
foreach corner [dict keys $timing_corners] {
  foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
}
read_verilog build/handoff/halftone_engine.v
link_design halftone_engine
foreach corner [dict keys $timing_corners] { read_spef -corner $corner [corner_parasitics $corner] }

set ::clock_tree_built 1
read_sdc $source_sdc

# the register that at_mean_arrival chose for each clock
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  dict set reference $clock $::clock_arrival::chosen($key)
}

set file [open $source_sdc]
set lines [split [read -nonewline $file] \n]
close $file

set sdc [open $handoff_sdc w]
puts $sdc "# $source_sdc for the routed block, with its port delays' reference pins written out"
foreach line $lines {
  if {[regexp {^source\s+\S*sdc\.tcl\s*$} $line]} {
    puts $sdc "# timed as signed off, with on-chip variation and the built clock trees"
    puts $sdc "set_operating_conditions -analysis_type on_chip_variation"
    puts $sdc "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
    if {![dict exists $reference $clock]} { error "no reference pin was chosen for $clock" }
    set pin [dict get $reference $clock]
    set means [lmap corner [dict keys $timing_corners] { mean_clock_arrival $clock $corner }]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    puts $sdc ""
    puts $sdc "# $clock port delays count from the clock at this register, the one nearest the"
    puts $sdc "# mean arrival, midway between early and late, of all $clock registers at every"
    puts $sdc "# corner of the final layout"
    puts $sdc [format "#   %-16s %-13s %s" corner "mean arrival" "this register"]
    foreach corner [dict keys $timing_corners] mean $means {
      puts $sdc [format "#   %-16s %.3f ns      %.3f ns" $corner $mean [sta::time_sta_ui [dict get $arrivals $corner]]]
    }
    set name_text [string map {[ \\[ ] \\]} [get_full_name $pin]]
    puts $sdc "set $name \[list -clock $clock -reference_pin \[get_pins {$name_text}\]\]"
  } else {
    puts $sdc $line
  }
}
close $sdc

# nothing may be left that needs the sign-off procedures
set written [open $handoff_sdc]
set text [read $written]
close $written
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} { error "[file tail $handoff_sdc] still holds $word" }
}
dict for {clock pin} $reference { puts "$clock reference pin [get_full_name $pin]" }
