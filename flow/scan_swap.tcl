source flow/setup.tcl
read_db build/flow/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set tie_high [$db findMaster sg13g2_tiehi]
set scan_enable [$block findNet scan_en]

# every flop becomes a scan flop of the same name and connections
set swapped 0
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }

  # a flop without a reset keeps RESET_B high
  if {![dict exists $nets RESET_B]} {
    set tie [odb::dbInst_create $block $tie_high ${name}_reset_tie]
    set net [odb::dbNet_create $block ${name}_reset_high]
    [$tie findITerm L_HI] connect $net
    [$flop findITerm RESET_B] connect $net
    incr tied
  }
  incr swapped
}

# until the chains are stitched each flop shifts in its own output
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_q]
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [$output getNet]
}
puts "scan swap: $swapped flops, $tied reset ties added"

write_db build/flow/2_2_scan_swap.odb
write_def build/flow/2_2_scan_swap.def
