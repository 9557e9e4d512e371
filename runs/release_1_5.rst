Release 1.5
===========

Release 1.5 is commit ba9bfc0. Its figures were recorded by ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of bd828c7 with an empty home folder, and its release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ba9bfc0, also with an empty home folder. Both runs built the same layout as each other and as the working build (DEF sha256 a1f391ef...), and the commits between them change only documents, ``runs/signoff.csv`` and ``signoff/pending``.

Sign-off
--------

The release run ends in SIGNOFF FAIL on the goals alone. Every other check passes, the kit's DRC among them (with the kit's extra rules in the record run), LVS, antennas, IR drop, gate-level simulation, equivalence, coverage and mutants, and the record check finds every figure within 2% of ``runs/signoff.csv``. The release bars count listed items as failures.

::

    FAIL  goals        4 of 6 items passed, 0 s
            fail power_mw: 67.831 (at most 64.5)
            fail clock_skew_ns: 0.21436 (at most 0.15)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL halftone_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The record run, without the release bars, gave the same figures and ``SIGNOFF FAIL`` on the same two goals before the clock-skew goal was listed (28 passed, the record check not yet applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Target
   * - setup WNS, slow, functional mode
     - +0.997 ns
     - at least +0.80 ns
   * - hold WNS, fast, both modes
     - +0.071 ns
     - at least +0.064 ns
   * - power on the workload, typical
     - 67.83 mW
     - at most 64.50 mW, **missed**
   * - clock skew, slow
     - 0.214 ns
     - at most 0.150 ns, **missed**
   * - clock-pin slew, typical
     - 64.0 ps
     - at most 150 ps
   * - mean insertion, slow
     - 1.699 ns (``clk_core``), 1.639 ns (``clk_axi``)
     - at most 2.01 ns
   * - IR drop
     - 0.12% on ``VDD``, 0.05% on ``VSS``
     - at most 3%
   * - page rate
     - 119.63 Mpixel/s
     - at least 118.8 Mpixel/s
   * - coverage, mutants
     - 100% of lines, 99.3% of branches; 27 of 30 and 19 of 20
     - 90%; 26 of 30 and 14 of 20
   * - hold buffers
     - 880
     - at most 1,000
   * - worst data transition, slow
     - 0.761 ns (``make worst-slew`` on the record run)
     - at most 1.0 ns

Project checks
--------------

Every project check ran after sign-off in both runs, with the same results.

::

    check_kit_cells: PASS, 21 files
    floorplan check passes
    scan shift check passes
    clock check fails: 6 findings in func mode at slow_1p08V_125C
    clock check fails: 1 findings in func mode at typ_1p20V_25C
    clock check fails: 1 findings in func mode at fast_1p32V_m40C
    topmetal2 check passes: nothing on TopMetal2 outside the memories
    XCHECK PASS
    clock gating check passes
    views check passes
    hand-off timing agrees with sign-off within 0.167 ns
    SAME workload_1: 4608 beats (and the eleven other runs)
    Verdict: EQUIVALENT (exit 0) ... mode replace          (release 1.4's synthesis against its RTL)
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... clock_gates: as_enables

The clock check's findings are one net below a gate at 203.9 um against 200 um, at every corner, and at the slow corner five register pairs 0.150 to 0.162 ns apart against 0.150 ns, all from the register file:

::

    FAIL path skew 0.162 ns from u_register_file.g_ink[3].ink_offset_y_value[2]$_DFF_PP0_/CLK to g_lane[3].u_lane.page_offset_y[2]$_DFF_PP0_/CLK (hold), over 0.150
    FAIL clk_core net clknet_0__000977_ below g_lane[1].u_lane.u_quantizer.g_group[10].u_clock_gate.u_cell is 203.9 um long, over 200 (routed 236.2 um)

The hand-off timing table gives sign-off's worst slack within 1.2 ps at every corner and mode. The views check passes, so its ``s_axi_rready`` item of releases 1.3 and 1.4 is closed.

Open
----

Four items are listed in ``signoff/pending``: the power and clock-skew goals, the one long net below a gate and the five path-skew pairs. Release 1.5 is therefore not signed off in the requirements' sense. Not run: the kit's extra DRC rules in the release run (they ran in the record run and found nothing), and no silicon or chip-level timing.
