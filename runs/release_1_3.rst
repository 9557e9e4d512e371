Release 1.3
===========

Release 1.3 is commit f455e10. It rebuilds the clock tree of release 1.2 from its banks: each bank gate sits at its bank, every gated branch is balanced against the ungated sinks on routed wires, the pairs of registers joined by a path are held within 0.150 ns across both clocks, and hold is repaired on routed wires only (``runs/gated_clock_tree.rst``). The RTL is frozen at 0f2cbe7, the testbench is the locked one, and the outline, pins, memory places and power grid are those of release 1.2.

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of f455e10 ended SIGNOFF PASS, 30 checks passed with none open, at 63.96 mW on the workload, setup +0.924 ns at the slow corner and hold +0.070 ns at the fast corner in both modes. Two project checks failed on items listed in ``signoff/pending``, so the make target exited 2: the clock check, on 156 nets below clock gates that span over 200 um, a target of this release that three attempts missed, and the views check, on one setup arc of the ``shift`` views 0.36 ps from the timer's path against its 0.1 ps bar. Every other target of the release is met.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of f455e10, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt everything from the committed files, ran the sign-off command with its release bars and then every project check, took 25 minutes and exited 2 on the two project checks above. Its routed DEF has the same SHA-256 sum as that of the clean-checkout run below, and the recorded figures of ``runs/signoff.csv`` held (``record``, 16 of 16).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 399 s
   PASS  power        4 of 4 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 643 s
   PASS  lvs          11 of 11 items passed, 772 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 862 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_page_rate_mpix_s=119.63 synth_cells=48337 die_area_um2=4.7024e+06 ... power_mw=63.965
            period_ns=8.333 setup_slack_ns=0.92411 hold_slack_ns=0.069523
   SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every line of the verdict is in ``runs/signoff_verdict.txt``. The release bars leave out the kit's extra DRC rules on a block of over 10,000 cells, and the DRC check does not run the density rules. The extra rules found nothing on the same layout in the clean-checkout run below. The project checks gave the same results as in that run.

Clean-checkout run with the record
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 1f3e707, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt synthesis, the layout, the GDS, the timing and hand-off views and the sky130 reference netlist, ran the sign-off command without the release bars, so with the kit's extra DRC rules, and then every project check. It took 52 minutes and exited 2, because two project checks failed, as listed below. Its routed DEF and final netlist have the same SHA-256 sums as the working build's (``7fe292e5…`` and ``21d0b797…``), so the layout repeats exactly from the committed files.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 322 s
   PASS  bench        16 of 16 items passed, 382 s
   PASS  clocks       16 of 16 items passed, 427 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 570 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  drc          3 of 3 items passed, 2632 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_page_rate_mpix_s=119.63 synth_cells=48337 die_area_um2=4.7024e+06 ... power_mw=63.965
            period_ns=8.333 setup_slack_ns=0.92411 hold_slack_ns=0.069523
   SIGNOFF PASS halftone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck ran 862 rules with no marker. The goals passed at 119.63 Mpixel/s (at least 118.8), a die of 4,702,369.6 um2 (at most 4,702,400), 63.965 mW (at most 76), hold of 0.0695 ns at the fast corner (at least 0.064) and a clock skew of 0.136 ns (at most 0.150). The static drop was 0.059% on ``VDD`` and 0.071% on ``VSS``. Coverage was 100% of lines and 99.1% of branches, and the mutant check caught 27 of 30 over all modules and 18 of 20 in control, with the survivors of release 1.2 (18, 27, 28, 106 and 107). The renewed ``runs/signoff.csv`` is committed as f455e10.

The project checks passed, except the clock check and the views check: kit cells only in the wrappers, the floorplan targets on the final layout, the scan flush of all eight chains and 73 captures from workload states, the TopMetal2 check, the four-state reset check with its broken case failing, the clock-gating check of all 283 gates, the hand-off timing, and the stream comparison.

.. code-block:: text

   scan shift passes
   NOTE bank gates: 275 found, 249 seen open, 259 seen closed, 243 seen both ways, 10 with a bank fed by a memory
   clock check fails: 156 findings in func mode at slow_1p08V_125C
   FAIL clk_core net clknet_leaf_1__000910_ below g_lane[0].u_lane.u_clock_gate.u_cell is 2087.2 um long, over 200 (routed 2096.2 um)
   slew func clk_core_buffer_input_slew_ns: typical 0.142 at clkbuf_leaf_0__000911_/A, slow 0.189, fast 0.120
   clock gating check passes
   views check fails: 2 findings
   hand-off timing agrees with sign-off within 0.167 ns
   ihp netlist bench: 12 passed, 0 failed
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed

The clock check's 156 findings in each mode and corner are the 150 ``clk_core`` and 6 ``clk_axi`` nets below clock gates that span over 200 um, and nothing else: every tree pin is within 150 ps at the typical corner, and no register pair joined by a path is over 0.150 ns at the slow corner (worst 0.119 ns). The views check's two findings are the setup arc of ``s_axi_rready`` falling in the ``shift`` views at typical and fast, 0.36 and 0.23 ps from the timer's path against its 0.1 ps. Both items are listed in ``signoff/pending`` with their causes.

Hand-off views
--------------

The abstract LEF has the die of release 1.1 (2,652.48 by 1,772.82 um). Against release 1.2's LEF, rebuilt from 513a41b with ``make handoff``, its 332 pins have the same direction, layer and rectangles, and only the antenna figures of 218 pins changed with the new routes. The hand-off netlist, SPEF and SDC, timed alone in a fresh OpenSTA session for each corner and mode, gave sign-off's slack within 1.1 ps:

.. code-block:: text

   mode   corner           check        WNS  sign-off       TNS  sign-off difference
   func   slow_1p08V_125C  setup     0.9241    0.9241    0.0000    0.0000     0.0000
   func   typ_1p20V_25C    setup     2.5409    2.5398    0.0000    0.0000     0.0011
   func   fast_1p32V_m40C  hold      0.0695    0.0695    0.0000    0.0000     0.0000
   shift  fast_1p32V_m40C  hold      0.0695    0.0695    0.0000    0.0000     0.0000
   hand-off timing agrees with sign-off within 0.167 ns

Not checked
-----------

The SRAM layouts were not checked against their timing views, the chip's real supply feed is assumed, and density and fill are left to the chip. The LEF was not tried in a chip-level floorplan, and the chip team has not yet taken the views. No ATPG was run, and 32 of the 275 bank gates were not seen both open and closed in the scan captures.
