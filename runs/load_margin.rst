Load on a long scan hop
=======================

Sign-off's electrical check failed one pin at the slow corner in both modes, on the layout with the rows held off the memories:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_register_file.thresholds[5][20]$_DFFE_PP0P_/Q 312.1 fF (at most 300)

The register sits at (1202, 761) beside the lanes it serves, and its scan output runs about 900 um west to the next cell of its chain, ``u_register_file.write_address[10]`` at (308, 754). The placement estimate put the net at 0.23 pF, the flow's extraction at 0.29 pF, and sign-off, which scales the same extraction rules by 1.12 at the slow corner, above the 0.30 pF limit of ``sg13g2_sdfrbp_1``. No repair saw a violation, because each read the net below its limit.

Three fixes were tried, each rebuilt from the stage that it changed and judged on the final database:

.. list-table::
   :header-rows: 1

   * - Fix
     - Buffers added
     - Setup WNS, slow (ns)
     - Clock pins over 150 ps at typical
     - Worst load on the net
   * - repair at global routing with 15% of capacitance in hand
     - 178
     - 0.928
     - 0
     - 322 fF at sign-off
   * - wires over 500 um buffered at placement
     - 1,266 in 870 nets
     - 0.566
     - 2
     - not measured
   * - repair at global routing with 35% of capacitance in hand
     - 199 in 198 nets
     - 0.941
     - 0
     - 0.07 pF (flow's extraction)

A limit on wire length buffered every long net of the placement, took 0.36 ns of setup slack and moved the gated clock trees, so it was dropped. The flow keeps the third fix, which buffers only the nets whose estimated load comes within 35% of a limit (the 26% between estimate and extraction on this net, and sign-off's 12% on top). The far branch of the net now has a buffer of its own (``max_cap15234``). The sign-off figures of this layout are in the whole run that followed.
