Release 1.8
===========

Release 1.8 is commit 11cfbf0. It signs off one layout at two speed grades, ``halftone_engine`` at 120 MHz and ``halftone_engine_140`` at 140 MHz, with ``scan_en`` timed in ``shift`` mode (run record Scan enable timing of release 1.8). Its figures were recorded by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 583ec39 with an empty home folder, which ran both levels side by side and then every project check at each grade, in 75 minutes, and its release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 11cfbf0 with an empty home folder, in 52 minutes. Both runs built the layout of the working build judged in that run record (DEF sha256 710abafd...). The commits after 583ec39 change the final floorplan check, its failing case, documents and run records, and no input of the layout; the release run's DEF has the same sum.

Sign-off
--------

The record run ended SIGNOFF PASS on both levels, 29 checks each, the kit's DRC with its extra rules among them (862 rules, no marker). Every project check passed at both grades but one: the final floorplan check failed, so ``make signoff`` exited 2. Its trace of the ``scan_en`` tree followed buffers and inverters only, and stopped at the two delay cells that the hold repair put at the port:

::

    FAIL scan_en reaches 0 of 10214 SCE pins and 0 of 420 bank gates, at most 1 loads a net (8)

The check now follows delay cells too, as the scan enable check does (cfa7e42). On the record run's build it passes, and ``make final-check-case``, which cuts one scan flip-flop's and one bank gate's test enable from the tree, fails it:

::

    PASS scan_en reaches 10214 of 10214 SCE pins and 420 of 420 bank gates, at most 8 loads a net (8)
    FAIL scan_en reaches 10213 of 10214 SCE pins and 419 of 420 bank gates, at most 8 loads a net (8)

The release run, with the release bars, ended SIGNOFF PASS on both levels with 30 checks each, the record check among them, which found every figure of each level within 2% of ``runs/signoff.csv``, and every project check passed at both grades, the final floorplan check included, so ``make signoff`` exited 0. The release bars leave out the kit's extra DRC rules.

Lines of the record run, 120 MHz level:

::

    PASS  electrical   19 of 19 items passed, 587 s
    PASS  slack        39 of 39 items passed, 589 s
    PASS  lvs          11 of 11 items passed, 915 s
    PASS  power        4 of 4 items passed, 1505 s
    PASS  clocks       16 of 16 items passed, 1653 s
    PASS  ir           2 of 2 items passed, 1849 s
    PASS  mutants      2 of 2 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 3436 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS halftone_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the record run, 140 MHz level:

::

    PASS  lvs          11 of 11 items passed, 1105 s
    PASS  electrical   19 of 19 items passed, 1335 s
    PASS  slack        39 of 39 items passed, 1338 s
    PASS  power        4 of 4 items passed, 1435 s
    PASS  clocks       16 of 16 items passed, 1666 s
    PASS  ir           2 of 2 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 2259 s
    PASS  drc          3 of 3 items passed, 3290 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS halftone_engine_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines of the release run, 120 MHz level:

::

    PASS  electrical   19 of 19 items passed, 506 s
    PASS  slack        39 of 39 items passed, 526 s
    PASS  clocks       16 of 16 items passed, 771 s
    PASS  power        4 of 4 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halftone_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lines of the release run, 140 MHz level:

::

    PASS  electrical   19 of 19 items passed, 1150 s
    PASS  slack        39 of 39 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  clocks       16 of 16 items passed, 1473 s
    PASS  power        4 of 4 items passed, 1590 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS halftone_engine_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole verdict of the release run is in ``runs/signoff_verdict.txt``. The record run renewed ``runs/signoff.csv``. Against release 1.7's rows, the timed endpoints rose from 52,616 to 63,250, by the 10,634 test enables that ``scan_en`` now reaches in ``shift`` mode, and the exceptions fell from 12 to 11, the case analysis on ``scan_en`` in ``shift`` mode gone. Cell area and wire length rose by less than 0.01% with the two delay cells.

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
   * - hold WNS, slow, typical and fast, both modes
     - +0.141, +0.127, +0.080 ns
     - the same
     - at least +0.064 ns at fast
   * - setup WNS, slow, ``shift`` mode
     - +14.374 ns
     - the same
     - not negative
   * - ``scan_en`` into 10,634 test enables, ``shift`` mode (scan enable check)
     - setup +20.849 ns at slow, hold +0.174 ns at fast
     - the same
     - every check timed, none negative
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
   * - port-register skew
     - 0.113 ns
     - 0.113 ns
     - a figure, no goal
   * - hold buffers
     - 722
     - 722
     - at most 1,000
   * - placed cells
     - 63,676, 57.1% utilization
     - the same
     - 53 to 62%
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

The port-register skew was 0.103 ns in release 1.7. The clock trees are unchanged, so the rise comes with ``scan_en`` among the timed ports; it was not traced further, and the figure has no goal.

Project checks
--------------

Lines of the record run's project checks, the checks that read constraints once for each grade, with the final floorplan check as rerun on the same build after cfa7e42; the release run gave the same lines, the final floorplan check's among them:

::

    check_kit_cells: PASS, 21 files
    floorplan check passes
    scan shift check passes
    PASS 10214 of 10214 scan flops on a chain
    clock check passes in func mode at slow_1p08V_125C    (twelve lines, six at each grade)
    enable budget with constraints/func.sdc: 635 gates, the farthest 2288 um from its launch, the least slack 2.052 ns at u_plane_packer.g_beat[1].u_beat_gate.u_cell
    enable budget with constraints/func_140.sdc: 635 gates, the farthest 2288 um from its launch, the least slack 0.862 ns at u_plane_packer.g_beat[1].u_beat_gate.u_cell
    scan_en tree: 2388 buffers and delay cells, 10634 test enables
    setup worst 20.849 ns at g_lane[2].u_lane.u_quantizer.g_capture[3].u_capture_gate.u_cell/SCE
    hold worst 0.174 ns at g_lane[5].u_lane.u_quantizer.next_word[3]$_DFFE_PP0P_/SCE
    scan enable check passes    (six times, three corners at each grade)
    topmetal2 check passes: nothing on TopMetal2 outside the memories
    broken case fails as it should: XCHECK FAIL: 68 samples with an unknown control output
    clock gating check passes
    views check passes    (at each grade)
    hand-off timing agrees with sign-off within 0.167 ns
    hand-off timing agrees with sign-off within 0.143 ns
    stream comparison of build/reference/synth.v and build/flow/6_final.v: 12 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)

The views check compared 1,152 arcs at each corner in ``func`` mode and 1,160 in ``shift`` mode, ``scan_en``'s setup and hold arcs against both clocks among them; the worst difference was 2.66 ps at the 120 MHz grade and 4.20 ps at the 140 MHz grade, both on a clock-to-output arc of ``scan_out[5]`` at the slow corner.

CI (``.ci/run``) passed 7 of 7 on a fresh clone of 11cfbf0 with no home folder set, in about 15 minutes.

Not run
-------

No metal fix with a spare flip-flop was tried. A bank gate given the wrong test enable was not run. No simulation changes ``scan_en`` late in its budget. The chip team has not taken release 1.6's, 1.7's or 1.8's hand-off views.
