Release 1.6
===========

Release 1.6 is commit a29f32f. Its figures were recorded by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 0443bfd with an empty home folder, and its release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of a29f32f, also with an empty home folder. Both runs built the same layout (DEF sha256 213f2d36...). The commits between 0443bfd and a29f32f change only documents, ``runs/runs.csv`` and ``runs/signoff.csv``.

Sign-off
--------

The record run ended SIGNOFF PASS with 29 checks passing, the kit's DRC with its extra rules among them (862 rules, no marker), and every project check passed, so ``make signoff`` exited 0. The release run, with the release bars, ended SIGNOFF PASS with 30 checks, the record check among them, which found every figure within 2% of ``runs/signoff.csv``, and every project check passed again, so ``make signoff`` exited 0. The release bars leave out the kit's extra DRC rules.

Lines of the record run:

::

    PASS  electrical   19 of 19 items passed, 513 s
    PASS  slack        39 of 39 items passed, 519 s
    PASS  clocks       16 of 16 items passed, 971 s
    PASS  power        4 of 4 items passed, 1444 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  lvs          11 of 11 items passed, 2010 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  drc          3 of 3 items passed, 3852 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS halftone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the release run:

::

    PASS  electrical   19 of 19 items passed, 686 s
    PASS  slack        39 of 39 items passed, 687 s
    PASS  power        4 of 4 items passed, 1348 s
    PASS  clocks       16 of 16 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults


.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Target
   * - setup WNS, slow, functional mode
     - +1.058 ns
     - at least +0.80 ns
   * - hold WNS, fast, both modes
     - +0.071 ns
     - at least +0.064 ns
   * - power on the workload, typical
     - 65.24 mW
     - at most 66.0 mW
   * - clock-pin slew, typical
     - 78.8 ps
     - at most 150 ps
   * - every clock-tree pin, typical (clock check)
     - 0.139 ns, 0.217 ns at slow
     - at most 150 ps
   * - pairs joined by a path, slow (clock check)
     - -0.141 to +0.141 ns
     - within 0.150 ns
   * - nets below a gate (clock check)
     - 172.4 um the longest
     - at most 200 um
   * - mean insertion, slow
     - 1.723 ns
     - at most 2.01 ns
   * - clock spread, slow
     - 0.229 ns
     - a figure, no goal
   * - hold buffers
     - 934
     - at most 1,000
   * - data transition, slow
     - 0.887 ns
     - at most 1.0 ns
   * - static IR drop
     - 0.067% on ``VDD``, 0.067% on ``VSS``
     - under 3%
   * - page rate
     - 119.63 Mpixel/s
     - at least 118.8 Mpixel/s
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 27 of 30 and 19 of 20
     - 90%; 85% and 70%

Project checks
--------------

Lines of the record run's project checks:

::

    floorplan check passes
    scan shift check passes
    PASS 10214 of 10214 scan flops on a chain
    PASS capture: 72 captures, 0 failures
    clock check passes in func mode at slow_1p08V_125C
    clock check passes in func mode at typ_1p20V_25C
    clock check passes in func mode at fast_1p32V_m40C
    clock check passes in shift mode at slow_1p08V_125C
    clock check passes in shift mode at typ_1p20V_25C
    clock check passes in shift mode at fast_1p32V_m40C
    topmetal2 check passes: nothing on TopMetal2 outside the memories
    broken case fails as it should: XCHECK FAIL: 68 samples with an unknown control output
    clock gating check covers 635 gates: 215 unit gate copies and 420 bank gates
    clock gating check passes
    views check passes
    hand-off timing agrees with sign-off within 0.167 ns
    stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)

``tests/check_kit_cells.sh`` passed. CI (``.ci/run``) passed on a fresh clone of ffc1f00 with an empty home folder, in 14 minutes.

Not run
-------

No metal fix with a spare flip-flop was tried. The chip team has not taken release 1.6's hand-off views.
