read_db build/flow/6_final.odb

# the leaf buffer of lane 0's pass-count register becomes the kit's longest
# delay cell, so that the registers on that leaf are clocked late. The wires
# stay as routed, and the check reads them from the untouched extraction.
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
set original [[$buffer getMaster] getName]
if {![$buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]} { error "[$buffer getName] keeps its cell" }

set registers {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} { lappend registers [string map {\\ ""} [[$iterm getInst] getName]] }
}
puts "[$buffer getName] from $original to sg13g2_dlygate4sd3_1 on [$leaf getName], [llength $registers] registers late: [join $registers { }]"

write_db build/checks/clock_case/delayed_leaf.odb
