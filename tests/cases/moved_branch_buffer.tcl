read_db build/flow/4_1_cts.odb

# the leaf buffer of lane 0's pass-count register, below the configuration
# gate, is placed 400 um away, so that the nets on both sides of it get long
set block [ord::get_db_block]
set register NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq {g_lane[0].u_lane.page_passes[0]$_DFF_PP0_}} { set register $inst }
}
if {$register eq "NULL"} { error "no pass-count register in lane 0" }
set leaf [[$register findITerm CLK] getNet]
set buffer NULL
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  error "no buffer drives [$leaf getName]"
}
set feed [[$buffer findITerm A] getNet]

# towards the middle of the die, so that it stays inside
set shift [expr {400 * [$block getDbUnitsPerMicron]}]
lassign [$buffer getLocation] x y
set die [$block getDieArea]
if {$x > ([$die xMin] + [$die xMax]) / 2} { set shift [expr {-$shift}] }
$buffer setLocation [expr {$x + $shift}] $y
puts "[$buffer getName] moved 400 um, with [$feed getName] into it and [$leaf getName] out of it"

write_db build/checks/clock_case/moved_buffer.odb
