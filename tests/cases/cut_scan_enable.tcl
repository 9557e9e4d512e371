# deliberately bad: a copy of the final database with one scan flip-flop's and one
# bank gate's test enable taken off the scan_en tree, each onto a net of its own
source flow/setup.tcl
read_db build/flow/6_final.odb
set block [ord::get_db_block]

set cut_flop ""
set cut_gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$cut_flop eq "" && [string match sg13g2_sdf* $master]} {
    set cut_flop $inst
  } elseif {$cut_gate eq "" && [string match sg13g2_slgcp* $master] && ![string match *u_clock_gate.u_cell [$inst getName]]} {
    set cut_gate $inst
  }
}
foreach inst [list $cut_flop $cut_gate] name {cut_scan_en_flop cut_scan_en_gate} {
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect [odb::dbNet_create $block $name]
  puts "cut [$inst getName]/SCE"
}

file mkdir build/flow/cases
write_db build/flow/cases/cut_scan_enable.odb
