source flow/setup.tcl
read_db build/flow/2_3_pdn.odb
read_sdc constraints/func.sdc
source flow/settings.tcl

# The net below each clock gate weighs more than a data net, so that the placer keeps
# a gate's registers together and the tree below the gate stays within 200 um.
set gate_net_weight 16
set weighted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  [[$inst findITerm GCLK] getNet] setWeight $gate_net_weight
  incr weighted
}
puts "gate nets weighted: $weighted at $gate_net_weight"

source flow/spare_cells.tcl

global_placement -density 0.60 -timing_driven

write_db build/flow/3_1_global_place.odb
write_def build/flow/3_1_global_place.def
