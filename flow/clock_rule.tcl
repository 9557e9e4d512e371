# double width and spacing on Metal3 and Metal4 for the clock trunks
# Every clock net that reaches no register clock pin (from the roots through the
# gates down to the buffers that drive registers) takes the rule; the nets into
# register clock pins are short and many, and keep the default.
# The global router prices a rule's wire by its width and spacing on each layer,
# so a rule on Metal3 and Metal4 alone sent the trunks to Metal2 and Metal5. Those
# two layers are made dearer still. The clock layer range holds the trunks that
# feed no gate; a net into a gate is taken for a leaf and routed by the rule alone.
create_ndr -name clock_trunk \
  -width {Metal2 *3 Metal3 *2 Metal4 *2 Metal5 *3} -spacing {Metal2 *3 Metal3 *2 Metal4 *2 Metal5 *3}
set_routing_layers -clock Metal3-Metal4
set trunk_nets 0
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] in {CLK A_CLK} && ![string match sg13g2_slgcp* [$master getName]]} { set leaf 1 }
  }
  if {$leaf} {
    incr leaf_nets
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock rule: $trunk_nets trunk nets on clock_trunk, $leaf_nets nets into register clock pins on the default rule"
