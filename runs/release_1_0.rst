Release 1.0
===========

Release 1.0 is commit 9bf6f23. ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of it, with ``build/`` linked to an empty folder and an empty ``HOME``, on eight threads. It rebuilt synthesis, the layout, the GDS, the timing views and the hand-off views, ran the sign-off command with its release bars, and then every project check. It took 24 minutes. A first release run on 4409030, before the clock-gating check and the typical and fast views check were added, gave the same verdict, figures and views. The release bars run every check and allow no open item, and the kit's extra DRC rules are left out of a release of over 10,000 cells. Those rules found nothing on the same layout in the run from a clean checkout of c4eb0d6.

The block is **not signed off**. The verdict is SIGNOFF FAIL, on the mutant score alone.

Verdict
-------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 376 s
   PASS  drc          3 of 3 items passed, 918 s
   PASS  lvs          11 of 11 items passed, 921 s
   FAIL  mutants      1 of 2 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1043 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL halftone_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every line of the verdict is in ``runs/signoff_verdict.txt``. The recorded figures of ``runs/signoff.csv`` held within 2%, so the layout is that of the sign-off runs on b72e735 and c4eb0d6. The mutant score is listed in ``signoff/pending``, with the cause of each of the six survivors. The release bars count an open item as a failure.

Project checks
--------------

Every project check that ``make signoff`` runs passed: kit cells only in the wrappers, the floorplan targets on the final layout (1.50:1, 57.6% final utilization), the scan flush through all eight chains, the clock check at every corner and mode, the TopMetal2 check, the four-state reset check, the clock-gating check, the views check, the hand-off timing, and the stream comparison of the sky130 reference netlist against the routed IHP netlist on all twelve runs.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` and its manifest (sums shortened here):

.. code-block:: text

   file,size,sha256,corner_or_mode,stage
   halftone_engine.gds,97180280,e2d26b9a…(date in the file),all,gds
   halftone_engine.lef,130382,d10d8f6e…f765c0,all,abstract
   halftone_engine.v,15954660,d90b7aa1…45fc14,all,final
   halftone_engine_slow_1p08V_125C.lib,977818,ac4e381d…f04626,slow_1p08V_125C,views
   halftone_engine_rc_max.spef,79395563,f5dbd4ac…(date in the file),rc_max,extraction
   halftone_engine_func.sdc,4688,9c21481b…e530d7,func,constraints

The manifest also lists the typical and fast Liberty views, the typical and minimum SPEF and the ``shift`` SDC. The GDS and SPEF sums change with every build because each file holds its date. The LEF, netlist, Liberty and SDC sums equal those of the run on 4409030.

The hand-off netlist, SPEF and SDC, timed alone in a fresh OpenSTA session for each corner and mode, give sign-off's slack within 0.6 ps (``make handoff-timing``, limit 0.167 ns). Total negative slack is 0 on both sides everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns), hand-off / sign-off
     - Hold WNS (ns), hand-off / sign-off
   * - func
     - slow_1p08V_125C
     - 0.8033 / 0.8033
     - 0.2185 / 0.2185
   * - func
     - typ_1p20V_25C
     - 2.2969 / 2.2971
     - 0.1544 / 0.1544
   * - func
     - fast_1p32V_m40C
     - 2.8688 / 2.8682
     - 0.0641 / 0.0641
   * - shift
     - slow_1p08V_125C
     - 13.6719 / 13.6719
     - 0.2185 / 0.2185
   * - shift
     - typ_1p20V_25C
     - 16.1527 / 16.1527
     - 0.1544 / 0.1544
   * - shift
     - fast_1p32V_m40C
     - 17.5389 / 17.5389
     - 0.0641 / 0.0641

The views check (``make handoff-check``) found the LEF's pins equal to the netlist's ports and the GDS's labels, with both supply pins on TopMetal1. At 18 ports of the three interfaces, the slow view's setup and clock-to-output arcs lie within 0.067 ns of sign-off's port slacks, the typical view's within 0.039 ns, and the fast view's hold and early clock-to-output arcs within 0.022 ns:

.. code-block:: text

   lef 332 pins, netlist 330 ports, gds 332 labels
   port               arc     Liberty   expected   sign-off     apart
   s_axis_tdata[0]    setup   -0.7641     3.7700     3.8019   -0.0319
   s_axis_tready      output   3.5110     2.8735     2.8138    0.0597
   m_axis_tdata[0]    output   2.4306     3.1079     3.0419    0.0660
   m_axis_tready      setup    0.8578     1.2482     1.2743   -0.0262
   s_axi_wdata[3]     setup   -0.5070     7.6227     7.6223    0.0004
   s_axi_rdata[3]     output   2.9316     7.6381     7.6022    0.0359
   fast_1p32V_m40C hold and early clock-to-output arcs
   s_axis_tdata[0]    hold     0.5422     0.1240     0.1098    0.0142
   m_axis_tuser[2]    output   0.9974     0.1813     0.2025   -0.0212
   s_axi_wdata[3]     hold     0.4596     0.2013     0.1996    0.0017
   views check passes

Open and not checked
--------------------

The mutant score, 24 of 30 against 26, is open after three attempts (``runs/mutant_tests.rst``). The SRAM layouts were not checked against their timing views, the chip's real supply feed is assumed (the integration notes give the feed points), and density and fill are left to the chip. Fast setup, slow and typical hold and the ``shift`` mode are not compared in the views check, and the LEF was not tried in a chip-level floorplan.
