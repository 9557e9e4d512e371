Scan enable timing of release 1.8
=================================

Release 1.7's ``shift`` constraints of both grades held ``scan_en`` at 1 by case analysis and gave it no input delay, so no path from the port was timed in either mode. Sign-off passed, because its timing and port checks see no path to judge, and the ``shift`` views carried no ``scan_en`` arc. Release 1.8 times ``scan_en`` in ``shift`` mode with the scan budget of the specification's limits, 0 to 10 ns, against both clocks, since it reaches cells of both. ``func`` keeps it at 0.

Diagnosis on release 1.7's layout
---------------------------------

The scan enable check (``tests/check_scan_enable.tcl``) was run with the new constraints on release 1.7's hand-off netlist and parasitics, rebuilt from 966f567 (DEF sha256 76b036d3...). ``scan_en`` reaches 10,634 test enables through 2,386 buffers and inverters: 9,661 flip-flops and 386 bank gates on ``clk_core``, and 553 flip-flops and 34 bank gates on ``clk_axi``. Every check was timed, and setup kept more than 21 ns. Hold failed at every corner on two flip-flops that the port's own net reaches with no cell between:

::

    setup worst 21.877 ns at g_lane[2].u_lane.u_quantizer.g_capture[3].u_capture_gate.u_cell/SCE
    hold worst -0.088 ns at g_lane[5].u_lane.u_quantizer.next_word[4]$_DFFE_PP0P_/SCE
    FAIL hold of scan_en misses at g_lane[5].u_lane.u_quantizer.next_word[4]$_DFFE_PP0P_/SCE
    scan enable check fails

The failing path starts from the input delay against ``clk_axi`` and ends on a ``clk_core`` flip-flop, so it carries the 0.15 ns hold uncertainty between the clocks, and the port reaches the pin in 31 ps at the fast corner. At the fast corner four test enables had negative hold and 27 lay under the 0.09 ns margin of the layout's hold repair:

::

    -0.086871 {g_lane[5].u_lane.u_quantizer.next_word[4]$_DFFE_PP0P_/SCE}
    -0.086847 {g_lane[5].u_lane.u_quantizer.next_word[3]$_DFFE_PP0P_/SCE}
    -0.000414 {g_lane[4].u_lane.u_quantizer.a_column[9]$_DFFE_PP_/SCE}
    -0.000397 {g_lane[4].u_lane.u_quantizer.next_column[11]$_DFFE_PP0P_/SCE}

With the case analysis put back, as in release 1.7's constraints, the check fails on all 21,268 setup and hold checks of the 10,634 test enables as untimed (``make scan-enable-check-case``).

Fix
---

The layout was rebuilt from the new constraints with no other change, since its hold repair works in both modes. In ``shift`` mode the repair found 643 endpoints under its margin, against 614 in release 1.7, and put an ``sg13g2_dlygate4sd3_1`` on the port's net and an ``sg13g2_dlygate4sd1_1`` behind it, ahead of the whole tree. At the fast corner they delay the two flip-flops of the port's net by 0.27 ns and every other test enable by about 0.41 ns, and setup keeps more than 20 ns. The final layout has 722 hold cells against release 1.7's 720 (one ``sg13g2_dlygate4sd1_1`` and two ``sg13g2_dlygate4sd2_1`` more, one ``sg13g2_dlygate4sd3_1`` less), placed partly elsewhere, and two decap cells fewer. Every other cell, the clock tree's included, keeps release 1.7's name, master and place, as a comparison of the two DEFs' components shows.

The scan enable check on the working build, ``shift`` mode, which is the same at both grades but for the transition limit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, release 1.7 (ns)
     - Setup, release 1.8 (ns)
     - Hold, release 1.7 (ns)
     - Hold, release 1.8 (ns)
   * - slow
     - 21.877
     - 20.849
     - -0.088
     - +0.549
   * - typical
     - 24.822
     - 24.176
     - -0.089
     - +0.304
   * - fast
     - 26.548
     - 26.121
     - -0.087
     - +0.174

Both grades gave the same figures at every corner. The worst hold of the scan enable is now at ``g_lane[5].u_lane.u_quantizer.next_word[3]$_DFFE_PP0P_/SCE``, behind the new delay cell, and the worst setup at a bank gate of lane 2's quantizer at the far end of the tree.

Sign-off's timing, electrical, clock and power checks on the working build (``signoff run --only timing,power,goals`` on both levels) kept release 1.7's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7, 120 / 140 MHz
     - Working build, 120 / 140 MHz
   * - setup WNS, slow, ``func``
     - +1.524 / +0.334 ns
     - +1.524 / +0.334 ns
   * - hold WNS, fast, both modes
     - +0.080 ns
     - +0.080 ns
   * - setup WNS, ``shift``
     - +14.374 ns
     - +14.374 ns
   * - power on the workload at typical
     - 65.88 / 76.85 mW
     - 65.88 / 76.85 mW

The ``shift`` views of both grades now carry ``scan_en``'s setup and hold arcs against both clocks, 1,160 arcs against 1,152, and the views check passes with them (worst difference 4.20 ps on a clock-to-output arc, as before). Each grade's hand-off views timed alone agree with sign-off within 1.4 ps. The goals check of those runs failed only on the page rate and die area, which the bench and placement checks give and which were left out. The figures of the whole sign-off are in the run record Release 1.8.

Not checked
-----------

The scan enable check judges the test enables of the chained flip-flops and bank gates, which are all that ``scan_en`` reaches. It does not simulate a shift with ``scan_en`` changing late in its budget. The scan flush and capture runs change ``scan_en`` at a falling edge of the clock, 20 ns after the rising edge, in a simulation without cell delays, as before.
