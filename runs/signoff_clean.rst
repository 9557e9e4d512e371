Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit c4eb0d6, with ``build/`` linked to an empty folder, an empty ``HOME``, and eight threads. It rebuilt every stage from synthesis to GDS and timing views, the sky130 reference netlist and its netlist benches, ran the sign-off command and then every project check. The whole run took 54 minutes, 49 of them in the sign-off command, whose DRC took 49 minutes alone while the other checks ran beside it.

Layout
------

Synthesis through the final stage took under four minutes. The synthesized netlist, the DEF after scan stitching, the final DEF and the final netlist have the same SHA-256 as those of the earlier build on which commit b72e735 was signed off, so the flow repeats exactly from the repository alone. The timing reports of sign-off are equal byte for byte to that run's, and ``--record`` wrote the same fourteen figures into ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 193 s
   PASS  clocks       16 of 16 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 962 s
   OPEN  mutants      1 of 2 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 2939 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN halftone_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The new goal, a die area of at most 4,702,400 um2, passed at 4,702,369.6 um2. The mutant score was that of the testbench at this commit, 23 of 30 over all modules and 17 of 20 in control.

Project checks
--------------

.. code-block:: text

   check_kit_cells: PASS, 21 files
   PASS utilization 57.6% (55 to 62)
   PASS core 2642.9 x 1765.3 um, aspect 1.50 (1.45 to 1.55)
   scan shift passes
   clock check passes in func mode at slow_1p08V_125C (and at typ and fast, and in shift)
   topmetal2 check passes: nothing on TopMetal2 outside the memories
   XCHECK PASS
   broken case fails as it should: XCHECK FAIL: 68 samples with an unknown control output
   sky130 netlist bench: 12 passed, 0 failed
   ihp netlist bench: 12 passed, 0 failed
   stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed

Every project check passed. The hand-off views, the feed points of the IR-drop check and the new tests came in later commits and were not part of this run.
