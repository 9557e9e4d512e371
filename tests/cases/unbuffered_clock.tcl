source flow/setup.tcl
read_db build/checks/cts/4_quick_cts.odb

# buffers and inverters below a gate's output, and the clock pins that they reach
proc tree {root} {
  set buffers {}
  set sinks {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend front [$output getNet] } }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers $sinks
}

# the copy of lane 0's gate with the most clock pins below it loses its tree of buffers and
# inverters: every register below it hangs on the gate's output
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  if {![string match {g_lane\[0\].u_lane.g_group\[*\].u_clock_gate.u_cell} [string map {\\ ""} [$inst getName]]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [tree $net] below reached
  if {[llength $reached] > [llength $sinks]} {
    set root $net
    set buffers $below
    set sinks $reached
  }
}
if {![llength $sinks]} { error "no copy of lane 0's gate drives a clock pin" }
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $buffers {
  set net ""
  foreach output [$inst getITerms] { if {[$output isOutputSignal]} { set net [$output getNet] } }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "[llength $sinks] clock pins on [$root getName], [llength $buffers] buffers removed"

write_db build/checks/clock_case/unbuffered.odb
