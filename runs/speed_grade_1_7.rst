Speed grade of release 1.7
==========================

Release 1.7 signs off one layout at two speed grades: the 120 MHz grade of the requirements, which stays the released part, and a 140 MHz grade (``signoff/halftone_engine_140.toml``, ``constraints/func_140.sdc``, ``constraints/shift_140.sdc``, ``design_140.json``). The plan is in the design plan, section Speed grade of release 1.7, and its review in the design review, section Speed grade plan of release 1.7. Trial layouts were built with ``make gds`` on eight threads and judged with ``signoff run ... --only slack,electrical,clocks`` and ``--only power`` at each grade, ``make clock-check`` and ``make grade-diagnosis``. The figures of the release itself are in the run record Release 1.7.

Diagnosis of release 1.6 at 140 MHz
-----------------------------------

These readings were taken on release 1.6's final layout (a29f32f, DEF 213f2d36) before any change, with the 140 MHz grade's constraints and the slow parasitics of a sign-off run of the 140 MHz level on it (``make grade-diagnosis GRADE=140``, tables in ``runs/grade_diagnosis_1_6_140.*.tsv``). Sign-off's timing groups on that layout read setup -0.132 ns at the slow corner, with 64 of 21,813 endpoints failing by 2.752 ns in all, hold +0.071 ns, and the electrical, clock, SDC, constraint and exception checks passing. Power on the workload with the bench at 7.143 ns was 76.10 mW and the page rate 139.55 Mpixel/s.

Every setup endpoint within 8 ns of slack, by class of its worst path:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst slack (ns)
   * - lane recurrence (quantizer, bias unit, coverage tracker)
     - 8,481
     - 65
     - -0.132
   * - memory read
     - 544
     - 0
     - +0.212
   * - clock-gate enable
     - 632
     - 0
     - +0.385
   * - other ``clk_core`` paths
     - 9,594
     - 0
     - +0.418
   * - drop input (``m_axis_tready``)
     - 10
     - 0
     - +0.576
   * - between the clocks
     - 628
     - 0
     - +0.814
   * - reset recovery
     - 3,826
     - 0
     - +1.023
   * - drop output
     - 69
     - 0
     - +1.723
   * - contone output and input
     - 1 and 99
     - 0
     - +2.241 and +2.277
   * - scan ports in ``func``
     - 7 and 8
     - 0
     - +3.080 and +3.091
   * - memory address and write data
     - 751
     - 0
     - +4.481
   * - AXI4-Lite input and output
     - 59 and 41
     - 0
     - +4.936 and +5.138
   * - inside ``clk_axi``
     - 322
     - 0
     - +5.996

The recurrence alone fails. Its worst path runs from ``g_lane[2].u_lane.u_quantizer.b_pass[1]`` through the pass-count select, the bias, the compares and the error update to ``c_plain[25]``: 32 cells, 26 of them at size 1, 577 um of wire with no net over 114 um, a worst transition of 0.377 ns, and the capture clock 0.022 ns after the launch. The next two, from ``b_region[0]`` of lane 5, have 39 and 36 cells with 24 and 23 at size 1 and no net over 82 um. The paths are short and the wires light, so the cause is the cell sizes: release 1.6's repair at global route stopped once setup reached its aim of 0.9 ns at 120 MHz, which is -0.29 ns at 140 MHz.

Each memory's clock lead at the slow corner (the mean arrival of the registers on its pins less its own, without derates), with its read and input slack at 140 MHz:

.. list-table::
   :header-rows: 1

   * - Memory
     - Lead (ns)
     - Read slack (ns)
     - Input slack (ns)
   * - lane 0 error line
     - 0.529
     - +0.246
     - +4.821
   * - lane 1 error line
     - 0.663
     - +0.370
     - +4.855
   * - lane 2 error line
     - 0.521
     - +0.212
     - +4.760
   * - lane 3 error line
     - 0.493
     - +0.232
     - +4.984
   * - lane 4 error line
     - 0.784
     - +0.469
     - +4.778
   * - lane 5 error line
     - 0.660
     - +0.375
     - +4.706
   * - coverage store 0
     - 0.713
     - +0.425
     - +5.142
   * - coverage store 1
     - 0.656
     - +0.324
     - +5.007
   * - coverage store 2
     - 0.832
     - +0.502
     - +4.903
   * - mask
     - 0.830
     - +1.330
     - +4.481

A read keeps about its lead less 0.29 to 0.33 ns, so the floor of 0.6 ns leaves about 0.27 ns, and the inputs leave over 4.4 ns for a longer lead. Three error lines (lanes 0, 2 and 3) stand under the floor. The clock check's own reading of the leads (0.495 to 0.842 ns, over the registers on the memory's nets through buffers) differs from this table by up to 0.04 ns.

The least enable slack of a clock gate is +0.385 ns at ``u_stream_unpacker.u_limit_gate``, from the core reset synchronizer over 3.3 mm of wire. The worst data transition stays 0.887 ns at a gate copy's SCE pin, against the 0.89 ns limit of the 140 MHz grade.

Fixes
-----

The layout is built with the 140 MHz grade's constraints from the floorplan on, and the 120 MHz grade is judged on it with its own. The synthesized netlist is release 1.6's. Each trial below was built from the stage before it that changed, and its figures are from sign-off's timing and power groups at both grades and from ``make clock-check``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - stages at the 140 MHz constraints, setup repair at global route toward 0.3 ns (0.9 ns at 120 MHz before), memory clock repeaters every 400 um (200 um), the balance's and the hold touch's setup guards at 0.3 and 0.5 ns at 140 MHz (0.85 and 1.0 ns at 120 MHz), repairs after routing under 0.76 ns of transition
     - setup +0.333 ns at 140 MHz and +1.523 ns at 120 MHz, leads 0.674 to 0.924 ns, pairs -0.135 to +0.142 ns; hold +0.050 ns at lane 0's error-line input ``A_DIN[47]``, and two ``clk_axi`` buffer inputs at 0.173 and 0.170 ns at the typical corner; 65.88 and 76.85 mW
   * - A2
     - the last hold cells placed on sign-off's own extraction of the routed DEF
     - hold +0.080 ns, 71 hold cells at memory inputs
   * - A3
     - the net of a largest buffer whose loads see a slow edge split in two
     - the ``clk_axi`` inputs at 0.096 ns at the typical corner; the balance left the core reset synchronizer 0.160 ns ahead of ``u_stream_unpacker.in_user``
   * - A4
     - a leaf buffer a size smaller as the balance's smallest step
     - taken at two leaves; the synchronizer's leaf is already size 2, so the pair stayed at 0.160 ns
   * - A5
     - a larger buffer above the late register, timed in place
     - 8 to 14 ps gained at the three buffers above ``in_user``, too little; taken out of the flow again
   * - A6
     - the buffer that is the input-flags gate's only load, above ``in_user`` and ``in_last``, taken out
     - the pair within 0.140 ns, pairs -0.136 to +0.135 ns, the register spread 0.175 ns; setup +0.334 ns at 140 MHz, hold +0.080 ns, 65.88 and 76.85 mW
   * - B
     - release 1.6's placement at the 120 MHz constraints, with trial A's tree and routing at 140 MHz and a memory lead aim of 0.7 ns
     - 65.46 mW, setup +0.319 ns at 140 MHz; a pair at 0.160 ns after the balance and 1,058 hold cells, over 1,000; not taken

The core reset synchronizer's last stage launches recovery paths to registers across the whole tree, from 0.108 ns earlier to 0.160 ns later than itself in trial A4, so a delay at it could only fit between 0.020 and 0.032 ns. The late end was the two unpacker input-flag registers, behind the input-flags gate, whose output drove one size-4 buffer 0.135 ns long with both registers beside it. The gate drives them itself in the final layout.

The tree came out two levels deeper at its shortest path (9 to 11 levels for ``clk_core`` against 7 to 10), 0.14 ns later (mean insertion 1.863 ns against 1.723 ns at sign-off) and 0.72 mW dearer than release 1.6's at 120 MHz. Trial B, with release 1.6's placement, gave 8 to 11 levels and 0.44 mW less, so most of it comes with the placement at the 140 MHz constraints. The tree builder spends skew on failing paths unless it is bounded, and the placement estimate failed by 0.198 ns at 140 MHz, so a trial built the final placement's tree with the builder told not to look at the data paths: it came out deeper still, 10 to 13 levels and 2.09 to 2.21 ns of latency on the placement estimate against 1.77 to 1.90 ns, and was stopped there. Skew spent on paths is therefore not the cause, and the cause of the deeper tree was not found. The memory branches from the upper tree nets cost another 0.22 mW (25 repeaters, 0.450 mW, against 17 and 0.228 mW).

Before and after
----------------

Release 1.6 is its release run at 120 MHz and sign-off's timing and power groups at 140 MHz on the same layout. Release 1.7 is trial A6, the final layout, in sign-off's timing and power groups at both grades; the release's own runs are in the run record Release 1.7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, 120 MHz
     - Release 1.6, 140 MHz
     - Release 1.7, 120 MHz
     - Release 1.7, 140 MHz
   * - setup at the slow corner
     - +1.058 ns
     - -0.132 ns, 64 endpoints
     - +1.524 ns
     - +0.334 ns
   * - hold at the fast corner, both modes
     - +0.071 ns
     - +0.071 ns
     - +0.080 ns
     - +0.080 ns
   * - power on the workload
     - 65.24 mW
     - 76.10 mW
     - 65.88 mW
     - 76.85 mW
   * - page rate
     - 119.63 Mpixel/s
     - 139.55 Mpixel/s
     - 119.63 Mpixel/s
     - 139.55 Mpixel/s
   * - worst data transition at the slow corner
     - 0.887 ns
     - 0.887 ns
     - 0.765 ns
     - 0.765 ns
   * - least clock-gate enable slack
     - 1.575 ns
     - 0.385 ns
     - 2.052 ns
     - 0.862 ns
   * - memory leads at the slow corner (clock check)
     - 0.495 to 0.842 ns
     - the same
     - 0.677 to 0.928 ns
     - the same
   * - pairs joined by a path
     - -0.141 to +0.141 ns
     - the same
     - -0.136 to +0.135 ns
     - the same
   * - register spread of ``clk_core``, mean insertion
     - 0.229 ns, 1.723 ns
     - the same
     - 0.175 ns, 1.863 ns
     - the same
   * - hold cells
     - 934
     - 934
     - 720
     - 720

Power by class at 120 MHz (``make power-classes``, ``runs/power_classes_1_7.txt``), against release 1.6's: memories 7.273 mW (7.275), flip-flops 34.065 mW (34.198), tree buffers 12.051 mW (11.331), unit-gate copies 1.284 mW (1.303), bank gates 1.135 mW (1.136), balance cells 0.025 mW (0.041), hold cells 0.078 mW (0.130), decap leakage 0.014 mW (0.014), other logic 9.956 mW (9.811). The repair toward 0.3 ns at 140 MHz took 0.15 mW in other logic, and the tree the rest of the 0.64 mW. At 120 MHz that leaves 0.12 mW of the goal, and 0.15 mW at 140 MHz.

Each memory at 140 MHz on the final layout (``runs/grade_diagnosis_1_7_140.memories.tsv``): leads 0.681 to 0.928 ns in this reading, read slack +0.339 ns (lane 2's error line) to +1.414 ns (the mask), input slack +4.502 to +4.952 ns. By class, the recurrence now keeps +0.333 ns, the memory reads +0.339 ns, the drop input +0.826 ns, the paths between the clocks +1.027 ns and every other class more (``runs/grade_diagnosis_1_7_140.classes.tsv``).

Open items of release 1.6
-------------------------

The split's proof holds ``scan_en`` at 0 and leaves ``test_mode`` free. ``make test-enable-case`` gives the unpacker's control copy of its gate (``u_stream_unpacker.g_region[1].u_clock_gate``) ``scan_en`` as its test enable in place of ``test_mode``, on one line of a copy of the RTL and on the cell's SCE pin in a copy of release 1.6's placed netlist. The proof ended NOT-EQUIVALENT with 63 differing points and named that copy first. The scan flush passed on all eight chains, the 72 captures passed and the clock-gating check passed on all 635 gates: the scan bench drives both test enables together and the clock-gating bench ties both to 0, so only the proof tells them apart. The same copy with its test enable tied to 0 was caught by the proof and by the flush (chains 2 and 3 shifted out unknown values) and passed the clock-gating check. A bank gate given ``test_mode`` in place of ``scan_en`` was not run.

``make copy-choice`` rebuilds the per-unit placement from which release 1.6 chose its gate copies, in a tree of its own from the commit that made the choice (3f0601a) with release 1.5's packer and netlist, and fails where its copy tables differ from ``runs/copy_choice_1_6.txt``. It gave the recorded tables (quantizer 21 copies, tracker 7, lane 5), with the registers' spreads within 8.4 um of the record's. On today's RTL, whose output beat has two gates, and with the spare flip-flops tied, the lane's table comes out with four copies, so the choice depends on inputs outside the units.

What failed and what was not checked
------------------------------------

- Trial A missed hold at fast by 14 ps, because the layout tool's extraction read the long memory branches kinder than sign-off. Trial A's ``clk_axi`` tree broke the 150 ps pin limit at the typical corner. Trials A3 to A5 left a pair at 0.160 ns. Each is fixed in the final layout.
- The power margins are thin: 0.12 mW at 120 MHz and 0.15 mW at 140 MHz. The tree's extra 0.72 mW has no cause found: it follows the placement at the 140 MHz constraints, and building the tree without regard to the data paths made it deeper still.
- The memory lead is judged at the slow corner only. At the fast corner the long branches lead by less, which the hold repair covers at the memory inputs.
- No RTL change was needed, so the sequential equivalence of an RTL restructure was not written or run.
