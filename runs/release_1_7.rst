Release 1.7
===========

Release 1.7 is commit 966f567. It signs off one layout at two speed grades, ``halftone_engine`` at 120 MHz and ``halftone_engine_140`` at 140 MHz. Its figures were recorded by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 20887c9, which ran both levels side by side and then every project check at each grade, in 88 minutes, and its release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 966f567 with an empty home folder, in 53 minutes. Both runs built the layout of the working build judged in the run record Speed grade of release 1.7 (DEF sha256 76b036d3...). The commits after 20887c9 change only documents, ``runs/runs.csv`` and ``runs/signoff.csv``.

Sign-off
--------

The record run ended SIGNOFF PASS on both levels, 29 checks each, the kit's DRC with its extra rules among them (862 rules, no marker), and every project check passed at both grades, so ``make signoff`` exited 0. The release run, with the release bars, ended SIGNOFF PASS on both levels with 30 checks each, the record check among them, which found every figure of each level within 2% of ``runs/signoff.csv``, and every project check passed again at both grades, so ``make signoff`` exited 0. The release bars leave out the kit's extra DRC rules.

Lines of the record run, 120 MHz level:

::

    PASS  electrical   19 of 19 items passed, 944 s
    PASS  slack        39 of 39 items passed, 946 s
    PASS  clocks       16 of 16 items passed, 1275 s
    PASS  lvs          11 of 11 items passed, 1454 s
    PASS  power        4 of 4 items passed, 1468 s
    PASS  ir           2 of 2 items passed, 1785 s
    PASS  mutants      2 of 2 items passed, 2113 s
    PASS  drc          3 of 3 items passed, 4154 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS halftone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the record run, 140 MHz level:

::

    PASS  electrical   19 of 19 items passed, 482 s
    PASS  slack        39 of 39 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 1289 s
    PASS  power        4 of 4 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1831 s
    PASS  lvs          11 of 11 items passed, 1847 s
    PASS  mutants      2 of 2 items passed, 2312 s
    PASS  drc          3 of 3 items passed, 4121 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS halftone_engine_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the release run, 120 MHz level:

::

    PASS  electrical   19 of 19 items passed, 1353 s
    PASS  slack        39 of 39 items passed, 1358 s
    PASS  power        4 of 4 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  clocks       16 of 16 items passed, 1614 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines of the release run, 140 MHz level:

::

    PASS  electrical   19 of 19 items passed, 559 s
    PASS  slack        39 of 39 items passed, 568 s
    PASS  clocks       16 of 16 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1429 s
    PASS  power        4 of 4 items passed, 1589 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halftone_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of both runs are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 140 MHz grade
     - Targets
   * - setup WNS, slow, functional mode
     - +1.524 ns
     - +0.334 ns
     - at least +0.80 and +0.15 ns
   * - hold WNS, fast, both modes
     - +0.080 ns
     - +0.080 ns
     - at least +0.064 ns
   * - power on the workload, typical
     - 65.88 mW
     - 76.85 mW
     - at most 66.0 and 77.0 mW
   * - page rate
     - 119.63 Mpixel/s
     - 139.55 Mpixel/s
     - at least 118.8 and 138.6 Mpixel/s
   * - clock-pin slew, typical
     - 82.2 ps
     - 82.2 ps
     - at most 150 ps
   * - every clock-tree pin, typical (clock check)
     - 0.127 ns, 0.191 ns at slow
     - the same
     - at most 150 ps
   * - pairs joined by a path, slow (clock check)
     - -0.136 to +0.135 ns
     - the same
     - within 0.150 ns
   * - memory lead, slow (clock check)
     - 0.677 to 0.928 ns
     - the same
     - 0.60 to 1.05 ns
   * - nets below a gate (clock check)
     - 170.8 um the longest
     - the same
     - at most 200 um
   * - mean insertion, slow
     - 1.863 ns
     - 1.863 ns
     - at most 2.01 ns
   * - clock spread, slow
     - 0.175 ns
     - 0.175 ns
     - a figure, no goal
   * - hold buffers
     - 720
     - 720
     - at most 1,000
   * - data transition, slow
     - 0.765 ns
     - 0.765 ns
     - at most 1.0 and 0.89 ns
   * - least clock-gate enable slack, slow
     - 2.052 ns
     - 0.862 ns
     - not negative
   * - static IR drop
     - 0.061% on ``VDD``, 0.051% on ``VSS``
     - 0.071% on ``VDD``, 0.059% on ``VSS``
     - under 3%
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 27 of 30 and 19 of 20
     - the same
     - 90%; 85% and 70%

The data transition is from ``make worst-slew GRADE=140`` on a sign-off run of the same layout in the working build; the clock check, enable budget and views figures are from the record run's project checks.

Project checks
--------------

Lines of the record run's project checks, the checks that read constraints once for each grade; the release run gave the same lines:

::

    floorplan check passes
    scan shift check passes
    PASS 10214 of 10214 scan flops on a chain
    PASS capture: 72 captures, 0 failures
    clock check passes in func mode at slow_1p08V_125C    (twelve lines, six at each grade)
    enable budget with constraints/func.sdc: 635 gates, ... the least slack 2.052 ns at u_plane_packer.g_beat[1].u_beat_gate.u_cell
    enable budget with constraints/func_140.sdc: 635 gates, ... the least slack 0.862 ns at u_plane_packer.g_beat[1].u_beat_gate.u_cell
    topmetal2 check passes: nothing on TopMetal2 outside the memories
    broken case fails as it should: XCHECK FAIL: 68 samples with an unknown control output
    clock gating check passes
    views check passes    (at each grade)
    hand-off timing agrees with sign-off within 0.167 ns
    hand-off timing agrees with sign-off within 0.143 ns
    stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)

``tests/check_kit_cells.sh`` passed. The hand-off views, timed alone, read every slack of each grade's sign-off within 1.4 ps.

CI (``.ci/run``) passed on a fresh clone of b3fdeda with an empty home folder in 14 minutes 45 seconds, with the early check of both levels; the later commits change only documents and run records.

Not run
-------

No metal fix with a spare flip-flop was tried. A bank gate given the wrong test enable was not run. The chip team has not taken release 1.6's or release 1.7's hand-off views.
