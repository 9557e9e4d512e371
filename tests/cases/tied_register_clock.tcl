# deliberately bad: ties a register's clock low in a copy of the stitched database for the flow check to find
source flow/setup.tcl
read_db build/flow/3_2_scan_stitch.odb
set block [ord::get_db_block]

# the register file's first flop by name, its clock on a tie-low cell of its own
set names {}
foreach inst [$block getInsts] {
  if {[string match u_register_file.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set register [$block findInst [lindex [lsort $names] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_clock_tie]
$tie setLocation {*}[$register getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block case_clock_low]
[$tie findITerm L_LO] connect $low
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $low
puts "tied low: [$register getName]/CLK"

# a spare flop taken halfway into a fix: its data pin on the register's data net, its clock still tied
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_0 [$inst getName]]} { lappend spares [$inst getName] }
}
set spare [$block findInst [lindex [lsort $spares] 0]]
set data [$spare findITerm D]
set tie_net [$data getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$data disconnect
$data connect [[$register findITerm D] getNet]
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1
puts "data on a logic net: [$spare getName]/D"

global_connect
file mkdir build/flow/cases
write_db build/flow/cases/tied_clock.odb
