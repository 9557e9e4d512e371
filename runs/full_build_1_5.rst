Next full build of release 1.5
==============================

Release 1.5 is a new build of the whole block with release 1.4's function, in release 1.4's outline, pins, memory places and power grid. The plan is in the design plan, section Next full build of release 1.5, and its review in the design review, section Next full build review. The figures below are from the trial layouts of the working tree, each built with ``make layout`` on eight threads and judged with ``make clock-check`` and ``signoff run signoff/halftone_engine.toml --only slack,clocks,electrical,power``. The figures of the release itself are in the run record Release 1.5.

Fold
----

Release 1.4's RTL, model and testbench patches were applied to ``rtl/`` and ``tb/`` in commit beab12b, so that ``tb/`` equals the locked testbench, and the ECO level left the build. Sign-off's lock, design and bench groups passed on that commit (16 of 16 bench runs, 119.63 Mpixel/s). ``make count-wrap`` still runs the deposited wrap of ``PAGE_COUNT`` and the full wrap of 65,536 pages.

Gates by region
---------------

The clock check on release 1.4's layout listed 156 nets below 53 clock gates over 200 um. A gate per unit, as first planned, was not enough: with one copy of the lane gate for each unit, the quantizer's 355 registers still spread over about 700 by 400 um, and a first trial left 75 gates whose registers spanned over 250 um (width plus height) after placement. The quantizer's registers were then grouped by where release 1.4 had placed them, which took it to 22 and then 23 copies of the lane gate, the tracker to 7 and the lane itself to 7, and the edge banks were split by bit slices. The synthesized netlist holds 658 clock gates against 283 (239 copies of unit gates named ``u_clock_gate`` and 419 bank gates).

The placement weight did the rest. On one netlist of the split, global placement with the net below each gate weighted 1, 8, 16 and 32 left 71, 38, 27 and 18 gates whose registers spread over 250 um, and the flow keeps 16.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Nets below gates over 200 um
     - Path-skew pairs over 0.150 ns
     - Power (mW)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.4
     - 283 gates
     - 156, up to 2,087 um
     - 0
     - 64.09
     - +0.897
     - +0.069
   * - trial 5
     - 652 gates, weight 16, leaf balance as before
     - 1 (208 um)
     - 16
     - 66.11
     - +0.844
     - +0.067
   * - trial 6
     - 658 gates, balance delay cells at gates' clock pins
     - 0
     - 8
     - 66.42
     - +0.630
     - +0.068
   * - trial 7
     - spare cells, balance aimed at the latest leaf with the spares counted
     - 0
     - 0, clock check passes
     - 69.96
     - +0.999
     - +0.063
   * - trial 8
     - balance aimed below the last 2% of leaves, spares left out
     - 0
     - 4
     - 67.22
     - +1.013
     - +0.070
   * - trial 14
     - decap before routing, aim below the last 0.5%, padding taken out above late registers
     - 1 (203.9 um)
     - 5, up to 0.162 ns
     - 67.83
     - +0.997
     - +0.071

Power of the split
------------------

The split was costed on trial 5, the first tree built from it, before the spares and decap went in: 66.11 mW against release 1.4's 64.09 mW and the goal of 64.50 mW. The design review's estimate of about 0.3 mW assumed 49 new gates. Sign-off's power by instance, set beside release 1.4's, puts the cost in the gates themselves.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.4
     - Trial 5
     - Trial 14
   * - clock gates
     - 0.79 (283)
     - 2.45 (652)
     - 2.54 (658)
   * - clock-tree buffers
     - 12.10
     - 10.96
     - 11.98
   * - flip-flops
     - 34.03
     - 34.10
     - 35.25 (198 spare flip-flops)
   * - other logic, balance delay cells and decap
     - 9.90
     - 11.33
     - 10.79
   * - memories
     - 7.27
     - 7.28
     - 7.28
   * - total
     - 64.09
     - 66.11
     - 67.83

A copy of a unit gate draws about 5.8 uW, because its clock pin switches every cycle. The balance's delay cells at the gates' clock pins in trial 6 switched every cycle too, where a cell at a leaf below a gate switches only when the gate is open, so that trial drew more with fewer cells and was set aside. The goal is missed after three attempts and stays in ``signoff/pending``.

Clock tree before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Release 1.4
     - Trial 14
   * - longest net below a gate
     - 2,087 um
     - 203.9 um
   * - registers' clock arrival, clk_core
     - mean 1.929 ns
     - 1.600 to 1.814 ns, gated mean 1.700 ns
   * - every tree pin at the typical corner
     - 0.142 ns
     - 0.142 ns
   * - hold buffers
     - 972 and the ECO's repair cells
     - 880
   * - gating check, least slack over 658 gates
     - not reported
     - 1.599 ns (``make enable-budget``)

The enable budget was read at every gate. The farthest copy of a lane gate from the register that launches its enable, lane 0's code-grouper copy beside the packer, 2,161 um from the quantizer's ``l_valid``, keeps 2.303 ns, and the least slack is 1.599 ns at a quantizer copy of lane 0. The gates farthest of all are bank gates whose worst enable path starts at the core's reset synchronizer, up to 2,347 um away, with 3.4 ns or more.

Clock routing rule
------------------

``flow/clock_rule.tcl`` gives 983 clock nets the double-width, double-spacing rule on Metal3 and Metal4 at global routing. ``make clock-wires`` reads the routed DEF.

.. list-table::
   :header-rows: 1

   * - Rule
     - Nets
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
     - All (um)
   * - release 1.4, the tree builder's rule
     - 48
     - 103
     - 458
     - 7,490
     - 12,062
     - 20,119
   * - release 1.4, default
     - 2,588
     - 57,342
     - 67,748
     - 65,405
     - 78,665
     - 273,842
   * - trial 14, ``clock_trunk``
     - 1,857
     - 23,473
     - 40,107
     - 43,834
     - 32,881
     - 141,624
   * - trial 14, default
     - 1,961
     - 48,025
     - 28,862
     - 5,329
     - 4,552
     - 88,163

The routed DEF names more nets on the rule than the 983 of global routing, since the buffers that the balance inserts on trunk nets keep the rule on both sides. Global routing used 20.06% of the resources with an overflow of 1 on Metal2, against 19.55% and 3 for release 1.3's layout, which release 1.4 kept.

Spare cells
-----------

99 groups stand on the grid: 12 in the west gap, 6 in the east gap and 81 over the core, 1,584 cells of 26,046 um2, and no row site lies farther than 143 um from a group. A trial on release 1.3's floorplan took the groups through sign-off's logic and timing groups and the CI flow check. Sign-off took them as drawn, with clocks tied low. The flow check did not:

::

    FAIL constraints: Warning: There are 198 unclocked register/latch pins.
      spare_0_4_flop_0/CLK

Scan stitching stopped on the first spare flip-flop (``spare_west_0_0_flop_0 is clocked from ''``), and the clock balance stopped on a register with no clock. The spares were changed, not the checks: each spare flip-flop takes its clock from the nearest ungated leaf, which cost 1.22 mW on the workload in trial 14, and the balance, the scan stitching and the scan checks leave ``spare_*`` out, as the plan draws them. Sign-off reported nothing about the spares, and an allowance that named them failed as matching no finding, so the configuration lists none.

Decoupling cells
----------------

The routing script's note that the kit's decap cells break M1.b was tried first. On a copy of release 1.3's routed database, the fill was replaced as a stock flow fills after routing, with 120,546 decap_8 and 9,736 decap_4 cells, and the kit's Metal1 rules passed on its GDS (``run_drc.py --table=metal1``, "No DRC violations detected"). The router keeps its Metal1 over the cells' own pins, and none of its 40,923 Metal1 shapes lay within 0.18 um of a decap cell's Metal1.

Placed after routing beside the clock gates of trial 12, decap cells met routed metal all the same (``RCX-0577 3551 faults of the layout``), so they are placed before detailed routing. ``flow/decap.tcl`` fills the free sites beside clock gates, the drivers of clock nets and the lane logic, for at most 18 sites a gap, and plain fill takes the rest. In trial 14 it placed 15,144 decap_8 and 8,139 decap_4 cells, 683 pF, and the router ended with no violation. An AC analysis of the kit's cell netlists with its typical models gives 35.5 fF for a decap_8 and 17.9 fF for a decap_4. The clock balance now removes plain fill alone, because the LEF makes decap cells spacers too, and the routed hold repair lays plain fill for its rounds, which otherwise stopped on gaps of two and three sites (DPL-0002). The kit's extra rules judge the final layout in sign-off's DRC.

Views check arc
---------------

The views check found the shift views' setup arc of ``s_axi_rready`` (fall) 0.31 ps (typical) and 0.22 ps (fast) above the timer's own port path on release 1.4, against its 0.1 ps bar. The timing-model writer's method was read in OpenSTA's ``MakeTimingModel.cc`` (``findTimingFromInput``, ``MakeEndTimingArcs::visit``), which takes the worst setup margin over every endpoint for each port transition. The layout tool's own writer builds tables indexed by the clock and data pins' transitions, whose axes end at the port's transition limit. The shift constraints set no limit, so that axis ran to the library's 2.5 ns, where the functional views stop at 1.0 ns. One run of ``tests/arc_cause.tcl`` at each corner wrote each shift view twice in one session on release 1.4's layout:

::

    arc cause typ_1p20V_25C unlimited fall: view -0.51907 ns, port path -0.519378 ns, apart 0.31 ps
    arc cause typ_1p20V_25C limited fall: view -0.51938 ns, port path -0.519378 ns, apart -0.00 ps
    arc cause fast_1p32V_m40C unlimited fall: view -0.35720 ns, port path -0.357421 ns, apart 0.22 ps
    arc cause fast_1p32V_m40C limited fall: view -0.35742 ns, port path -0.357421 ns, apart 0.00 ps

Release 1.3 gave 0.36 and 0.24 ps before and 0.00 ps after. The rise table and every other setup and hold arc stayed put, and 170 to 190 late output arcs a corner moved by up to 0.19 ps. Why the wider axis moves this one table was not found, since the writer's source was not available. The shift constraints now set the 1.0 ns limit, and ``make views-arc-limit`` repeats the run.

Equivalence
-----------

The checker could not pair the split netlist with release 1.4's RTL directly. With registers free it ran out of its 1,800 s budget, and with registers paired by name it took the gate copies for latches without a partner (``458 registers have no partner``). Release 1.4's RTL (commit beab12b) is therefore synthesized by the same script and proved equal to that RTL, and the split netlist is proved equal to that netlist register by register, with every clock gate read as its flip-flops' enable and copies of a gate allowed (``make split-equivalence``, both EQUIVALENT). The same proof on a netlist whose second coverage-port capture slice takes the delayed answer's enable ends NOT-EQUIVALENT (``make split-equivalence-case``).

What failed on the way
----------------------

- A limit of 80 ps on the tree builder's skew (``-max_skew``) moved its latency from 1.77 to 1.95 ns to 2.24 to 2.37 ns, over the 2.01 ns ceiling, and was not kept.
- Delay cells at a register's own clock pin, where its leaf could not be slowed, chased the pairs that each cell moved next: in trial 13 the register file's pairs grew to 0.254 ns and 52 pairs stood over 0.150 ns. The step was taken out.
- An aim of 0.110 ns for the pairs left the reset synchronizer's pairs at 0.201 ns and was put back to 0.125 ns.
- The last net over 200 um and the last five path-skew pairs change from build to build, and no setting took both to zero with the power of trial 8.

Not checked here
----------------

The trials ran no DRC, LVS, IR drop, gate-level simulation or project checks other than the clock check and the clock-gating check; the release run does. The decap trial's extra DRC rules were stopped unfinished after 88 and 53 minutes.
