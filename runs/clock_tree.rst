Clock trees
===========

``flow/cts.tcl`` builds both trees on the placed design with clusters of at most eight sinks, the libraries' fanout limit. The ten SRAM clock pins are taken off ``clk_core`` before the tree is built and are hung on it afterwards, each from a branch of its own: a buffer beside the driver of an ungated tree net, and repeaters every 200 um on the way to the macro. Every ungated net above the macro's neighbouring registers (those that take its outputs or drive its inputs) is tried with the branch in place, and the one that brings the clock pin nearest 0.5 ns ahead of the neighbours' mean arrival at the slow corner is kept. Where even the lane gate's own input is too early, up to four buffers at the head of the branch make up the difference. ``clk_axi`` has 552 sinks against 9,642, so its root is delayed by buffers until the two mean arrivals agree within 50 ps, since every path between the clocks is timed in one core period.

Repeaters on the memory branches
--------------------------------

The first branches were a single buffer beside the macro, driven over the long wire from the tree net. The leads came out right (0.43 to 0.55 ns), but the tree nets that fed them carried that wire, and six clock pins exceeded 150 ps of slew at the typical corner:

.. code-block:: text

   clock slew 243.6 ps at clkbuf_5_2_0_clk_core/A
   clock slew 221.0 ps at memory_clock_7_delay13890/A
   clock slew 192.6 ps at memory_clock_9/A

``repair_clock_nets -max_wire_length 250`` after the hanging cut 80 long wires of the whole tree, not only the branches. It raised the mean arrival from 1.9 to 3.4 ns, spread the SRAM leads from 0.40 to 1.25 ns and took 2,594 hold buffers, so it was dropped. The branches now carry their own repeaters and leave the tree's wires as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - One buffer at the macro
     - Repair of all clock nets
     - Branch with repeaters
   * - SRAM clock lead at the slow corner (ns)
     - 0.43 to 0.55
     - 0.40 to 1.25
     - 0.31 to 0.52
   * - clock pins over 150 ps at typical (placed)
     - 6
     - 0
     - 0
   * - hold buffers after the tree
     - 747
     - 2,626
     - 808

Result
------

Figures of the final run, on extracted wires with the platform's nominal rules. Arrivals are the mean over a clock's registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core`` mean arrival (ns)
     - 1.581
     - 1.033
     - 0.712
   * - ``clk_axi`` mean arrival (ns)
     - 1.658
     - 1.052
     - 0.724
   * - largest slew at a clock-net pin (ps)
     - 149.9
     - 101.3
     - 81.4

The tree has 1,692 buffers on ``clk_core`` (depth 9) and 86 on ``clk_axi``, with seven more at its root. The balance was set on estimates, which put ``clk_axi`` 46 ps later than ``clk_core``, and the extracted trees are 77 ps apart at the slow corner. The SRAM clocks lead their registers by 0.40 to 0.55 ns at the slow corner (``build/flow/4_1_cts.memories.rpt``). The tree and its repair added 745 hold buffers, and global routing 95 more. On an earlier layout with the same tree settings, sign-off's timing groups read a skew of 139 ps between registers joined by a path, 44 ps of port skew against the 300 ps limit, and 77 ps of slew at the register clock pins at the typical corner.
