# The platform gives each cut a tenth of the technology LEF's resistance (2 ohm
# against 20 on Via1 to Via4), which sign-off's extraction takes from the LEF.
# From the clock tree on, the LEF's values are used, so that the tree, its
# balance and the hold repair see the wires that sign-off sees. Placement keeps
# the platform's values and so release 1.2's placement: placed with the LEF's
# values, the same netlist came out 0.37 ns worse in sign-off's setup slack.
foreach {cut ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0} {
  set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
}
