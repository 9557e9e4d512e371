Release 1.4
===========

Release 1.4 is commit fecb01e. It adds ``STATUS.PAGE_DONE`` and ``PAGE_COUNT``, raises the revision in ``ID`` to 0x02 and fixes release 1.3's loss of a framing fault at the first core edge of a ``FRAME_ERR`` clear, as an ECO on release 1.3's routed database (``runs/functional_eco.rst``). It has two sign-off levels: ``halftone_engine``, release 1.3 rebuilt from its unchanged RTL and scripts, and ``halftone_engine_eco``, the ECO's layout with the patched RTL and testbench.

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of fecb01e ended SIGNOFF PASS on both levels with none open: 31 checks on the ECO level, at 64.09 mW on the workload, setup +0.897 ns at the slow corner, hold +0.069 ns at the fast corner in both modes, clock skew 0.136 ns, no cell of release 1.3 moved or removed, 142 cells added and 330 nets rerouted; and 30 checks on release 1.3's level, with release 1.3's figures. Two project checks failed on each level, on the items listed in ``signoff/pending`` for both levels, so the make target exited 2: the clock check, on release 1.3's 156 nets below clock gates that span over 200 um, and the views check, on the setup arc of ``s_axi_rready`` in the ``shift`` views (0.31 and 0.22 ps on the ECO's views against the check's 0.1 ps). Every other project check passed on both levels.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of fecb01e, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt release 1.3's layout and the ECO on it from the committed files, ran both levels' sign-off with the release bars side by side and then every project check of both levels. It took 35 minutes and exited 2 on the two project checks of each level below. Its routed DEFs have the sums of the clean-checkout run (``7fe292e5…`` and ``044af86c…``). Both levels' recorded figures of ``runs/signoff.csv`` held (``record``, 16 of 16 each).

.. code-block:: text

   halftone_engine_eco
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        39 of 39 items passed, 475 s
   PASS  bench        16 of 16 items passed, 910 s
   PASS  coverage     3 of 3 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 957 s
   PASS  power        4 of 4 items passed, 979 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_page_rate_mpix_s=119.63 synth_cells=48493 ... power_mw=64.091 period_ns=8.333
            setup_slack_ns=0.89663 hold_slack_ns=0.069344
   SIGNOFF PASS halftone_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

   halftone_engine
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  drc          3 of 3 items passed, 804 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every line of both verdicts is in ``runs/signoff_verdict.txt``. The release bars leave out the kit's extra DRC rules on a block of this size, which found nothing on either level's layout in the clean-checkout run below.

The project checks of the ECO level, run on its layout by release 1.3's rules:

.. code-block:: text

   check_kit_cells: PASS, 21 files
   scan shift passes
   NOTE bank gates: 275 found, 249 seen open, 259 seen closed, 243 seen both ways, 10 with a bank fed by a memory
   scan shift check passes
   clock check fails: 156 findings in func mode at slow_1p08V_125C
   XCHECK PASS
   broken case fails as it should: XCHECK FAIL: 68 samples with an unknown control output
   clock gating check passes
   FAIL shift typ_1p20V_25C: the Liberty setup arc of s_axi_rready (fall, clk_axi) is 0.31 ps from the timer's (...), over 0.1 ps
   FAIL shift fast_1p32V_m40C: the Liberty setup arc of s_axi_rready (fall, clk_axi) is 0.22 ps from the timer's (...), over 0.1 ps
   views check fails: 2 findings
   hand-off timing agrees with sign-off within 0.167 ns
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed
   [eqcheck] Verdict: EQUIVALENT (exit 0): ... race: hold ...

The floorplan check passed on both final layouts, with every chain on its clock and chains 0 to 6 of the ECO within one cell of each other. Release 1.3's level gave release 1.3's results: the same clock-check findings, the views-check arc at 0.36 and 0.23 ps, and the same scan, four-state, clock-gating, hand-off timing and stream results.

Clean-checkout run with the record
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 4b817d4, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt release 1.3's layout and the ECO on it, their GDS, timing and hand-off views and both sky130 reference netlists, ran both levels' sign-off side by side without the release bars, so with the kit's extra DRC rules, and then every project check of both levels. It took 62 minutes and exited 2 on the two project checks listed in ``signoff/pending`` for each level. Release 1.3's routed DEF came out with its recorded sum (``7fe292e5…``), and the ECO's DEF and netlist with the working build's (``044af86c…``, ``b76bbc44…``).

.. code-block:: text

   halftone_engine
   PASS  drc          3 of 3 items passed, 2713 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halftone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   halftone_engine_eco
   PASS  frozen       7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 284 s
   ERROR mutants      0 of 1 items passed
         error run: the bench does not build: %Error: build/eco/tb/halftone_count_tb.sv:11:15: Can't find
         definition of 'u_stream_unpacker' in dotted scope/variable: 'bench.dut.u_stream_unpacker'
   PASS  drc          3 of 3 items passed, 2574 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=64.091 period_ns=8.333 setup_slack_ns=0.89663 hold_slack_ns=0.069344
   SIGNOFF FAIL halftone_engine_eco (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The ECO level failed only its mutant check, which could not build the deposited wrap of ``PAGE_COUNT``, then an extra bench of the ECO's configuration: the mutant check flattens the design, and the extra bench's path into it does not exist there. The extra bench was taken out of the configuration (62a1476) and runs as ``make eco-count-wrap``. On the working build the mutant check then caught 27 of 30 over all modules and 18 of 20 in control, with release 1.3's survivors (18, 27, 28, 106 and 107), none in the patched logic, and gate-level simulation passed 24 of 24. Mutant figures are not recorded, so the renewed ``runs/signoff.csv`` holds the ECO level's 14 figures from this run and release 1.3's unchanged; it is committed as fecb01e.

The ECO level's goals held: 119.63 Mpixel/s, a die of 4,702,369.6 um2, 64.09 mW (at most 64.25), hold of 0.069 ns at the fast corner (at least 0.064), clock skew 0.136 ns (at most 0.150), no cell moved or removed, 142 cells added (at most 157) and 330 nets rerouted (at most 419). The DRC deck ran 862 rules on each level with no marker.

The project checks of both levels passed except the clock check and the views check. On the ECO level, the kit cells stay in the wrappers of the patched RTL, the floorplan targets hold on the final layout, the scan flush passes through all eight chains with 73 captures from workload states, TopMetal2 is clear, the four-state reset check and the clock-gating check pass, the hand-off views give sign-off's WNS within 1.3 ps, the ECO netlist proves equal to the patched RTL, and the streams equal those of a sky130 reference netlist of the patched RTL on all twelve runs.

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): ... race: hold (what a clear or preset does at the clock's edge is taken as settled) ...
   scan shift passes
   clock check fails: 156 findings in func mode at slow_1p08V_125C
   XCHECK PASS
   clock gating check passes
   FAIL shift typ_1p20V_25C: the Liberty setup arc of s_axi_rready (fall, clk_axi) is 0.31 ps from the timer's (...), over 0.1 ps
   FAIL shift fast_1p32V_m40C: the Liberty setup arc of s_axi_rready (fall, clk_axi) is 0.22 ps from the timer's (...), over 0.1 ps
   views check fails: 2 findings
   hand-off timing agrees with sign-off within 0.167 ns
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed

The clock check's 156 findings are release 1.3's nets below clock gates that span over 200 um, and nothing else, at every corner and mode of both levels. The views check's two findings on each level are the ``s_axi_rready`` arc; on release 1.3's layout they read 0.36 and 0.23 ps as before.

Hand-off views
--------------

``make eco-handoff`` builds release 1.4's views into ``build/eco_root/build/handoff``. Against release 1.3's LEF, its 332 pins have the same direction, layer and rectangles, and only the antenna figures of one pin changed with the new routes. The hand-off netlist, SPEF and SDC, timed alone for each corner and mode, gave the ECO level's sign-off WNS within 1.3 ps.

Not checked
-----------

As for release 1.3: the SRAM layouts against their timing views, the chip's real supply feed, density and fill, and a chip-level floorplan with the LEF. No ATPG was run. The deposited and full wraps of ``PAGE_COUNT`` run outside sign-off and CI. The chip team has not taken the release 1.4 views.
