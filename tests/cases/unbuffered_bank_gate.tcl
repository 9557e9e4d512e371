read_db build/flow/4_1_cts.odb

# buffers below a gate's output, and the clock pins that they reach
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
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend front [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers $sinks
}

# the configuration gate of lane 0 with the most registers loses its tree and drives them itself
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match {g_lane\[0\].u_lane.g_configuration\[*\].u_configuration_gate.u_cell} $name]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [tree $net] below reached
  if {[llength $reached] > [llength $sinks]} {
    set gate $name
    set root $net
    set buffers $below
    set sinks $reached
  }
}
if {![llength $sinks]} { error "no configuration gate in lane 0" }
if {![llength $buffers]} { error "the configuration gate $gate drives no buffer" }

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "[llength $sinks] clock pins on [string map {\\ ""} [$root getName]], [llength $buffers] buffers removed below $gate"

write_db build/checks/clock_case/unbuffered_bank_gate.odb
