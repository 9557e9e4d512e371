Release 1.1
===========

Release 1.1 is commit aa0db6a. It adds the section Latency and buffering to the interface specification, the ``latency`` run of the testbench that checks it, and the merge of the two random runs into one run of two rounds. The RTL is that of the RTL freeze (57fba2d), and the layout is that of release 1.0.

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of aa0db6a, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt synthesis, the layout, the GDS, the timing views and the hand-off views, ran the sign-off command with its release bars, and then every project check. It took 27 minutes and exited 0.

The verdict is SIGNOFF PASS. The block is signed off.

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 574 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  lvs          11 of 11 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_page_rate_mpix_s=119.63 synth_cells=60353 die_area_um2=4.7024e+06 ... power_mw=89.488
            period_ns=8.333 setup_slack_ns=0.80327 hold_slack_ns=0.064087
   SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every line of the verdict is in ``runs/signoff_verdict.txt``. The mutant check caught 26 of 30 over all modules and 17 of 20 in control, with mutants 12, 18, 29 and 31 surviving, as in the function run on c915812 (``runs/mutant_tests.rst``). ``signoff/pending`` is empty. The twelve runs of the testbench took 2.8 s together in Verilator (``rtl_simulation_s``), against the 40 s that sign-off allows. The recorded figures of ``runs/signoff.csv`` held within 2%.

The release bars leave out the kit's extra DRC rules on a block of over 10,000 cells, and the DRC check does not run the density rules. The extra rules found nothing on the same layout in the run without the release bars below.

Run without the release bars
----------------------------

``make signoff`` without ``--release``, in the working tree of aa0db6a with its existing build, ran the same checks with the kit's extra DRC rules included and also ended SIGNOFF PASS, 30 checks passed. The DRC deck ran 862 KLayout rules with no marker, in 3,610 s. While it ran, later commits changed the testbench and the views check. Its benches had been compiled from aa0db6a by then, and its views check at the end was the extended one of b210b6e (``runs/handoff_views.rst``), which passed. Every other project check passed as well.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3610 s
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1738 s
   SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Repeat on de7cdd6
-----------------

After the release, the ``latency`` run gained the check of two pages queued back to back, the views check compares both path kinds at every corner, and the clock-gating check runs a third page under back-pressure. ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of de7cdd6, with an empty build folder and ``HOME``, again ended SIGNOFF PASS with 30 checks, and every project check passed, the extended ones included. The mutant score stayed at 26 of 30 and 17 of 20 with the same survivors, the twelve runs took 2.7 s, and the netlist, LEF and Liberty sums equal release 1.0's. It took 31 minutes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1296 s
   SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock gating check passes
   views check passes
   hand-off timing agrees with sign-off within 0.167 ns
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed

On dfa0e4d the clock-gating check gained a fourth page cut by an eight-cycle core reset and a fifth page after it. ``make clock-gating`` passes there (every gate closed from the third cycle of the reset to the fifth page's first beat), and ``make clock-gating-case`` fails on the held-open unpacker gate in that stretch too:

.. code-block:: text

   page 4: inks 111111, 256 x 2 pixels, cut by a core reset in cycle 868 after 6 beats out, first beat in cycle 814
   page 5: inks 001001, 32 x 2 pixels, 4 beats out, first beat in cycle 942, last beat out in 1050, every gate closed from 1069
   clock gating check passes
   FAIL unpacker gate open in 71 of 71 idle cycles after the core reset in page 4

No whole sign-off run followed that change.

Project checks
--------------

Every project check that ``make signoff`` runs passed: kit cells only in the wrappers, the floorplan targets on the final layout, the scan flush through all eight chains, the clock check at every corner and mode (clock slew 0.150 ns at the slow corner, port registers within 0.041 ns of their mean), the TopMetal2 check, the four-state reset check with its broken case failing, the clock-gating check, the views check, the hand-off timing, and the stream comparison:

.. code-block:: text

   sky130 netlist bench: 12 passed, 0 failed
   ihp netlist bench: 12 passed, 0 failed
   SAME latency_12: 1022 beats
   SAME random_2: 4135 beats
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed

The full comparison is in ``runs/compare_streams.txt``. Both netlists pass the ``latency`` run, the sky130 one at its own period of 11.765 ns.

Hand-off views
--------------

``make handoff`` wrote the views and their manifest into ``build/handoff``. The LEF, netlist, the three Liberty views and both SDC files have the same SHA-256 sums as in release 1.0 (LEF ``d10d8f6e…f765c0``, netlist ``d90b7aa1…45fc14``, slow Liberty ``ac4e381d…f04626``, ``func`` SDC ``9c21481b…a075``). The GDS and SPEF hold their date and differ in their sums only.

The hand-off netlist, SPEF and SDC, timed alone in a fresh OpenSTA session for each corner and mode, gave sign-off's slack within 0.6 ps, as in release 1.0:

.. code-block:: text

   mode   corner           check        WNS  sign-off       TNS  sign-off difference
   func   slow_1p08V_125C  setup     0.8033    0.8033    0.0000    0.0000     0.0000
   func   fast_1p32V_m40C  hold      0.0641    0.0641    0.0000    0.0000     0.0000
   shift  slow_1p08V_125C  setup    13.6719   13.6719    0.0000    0.0000     0.0000
   hand-off timing agrees with sign-off within 0.167 ns

Not checked
-----------

The SRAM layouts were not checked against their timing views, the chip's real supply feed is assumed (the integration notes give the feed points), and density and fill are left to the chip. In the run on aa0db6a the views check did not compare fast setup or slow and typical hold, which the repeat on de7cdd6 did (``runs/handoff_views.rst``); the ``shift`` mode is not compared, and the LEF was not tried in a chip-level floorplan. The chip team has not yet taken the views.
