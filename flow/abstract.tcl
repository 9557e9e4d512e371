source flow/setup.tcl
read_db build/flow/6_final.odb

# the writer obstructs every layer that holds a shape, and the TopMetal1 straps
# are the supply pins themselves, so this unsaved session drops their wires and
# TopVia1 cuts to leave the chip free to land on the pins
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq $top_metal} { odb::dbSBox_destroy $box }
    }
  }
}

write_abstract_lef -bloat_occupied_layers build/handoff/halftone_engine.lef
