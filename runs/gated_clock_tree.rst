Gated clock tree of release 1.3
===============================

Release 1.2 (513a41b) put 275 register banks on clock gates and left their tree to the tree builder's stock settings. Its sign-off read 0.234 ns of clock skew, 1,615 hold buffers and 37 ps of hold at the fast corner, against 0.143 ns, 840 buffers and 64 ps in release 1.1. Release 1.3 builds the tree from the banks, repairs hold on routed wires and keeps the RTL frozen at 0f2cbe7, the outline, the pins, the macro places and the power grid.

Diagnosis of release 1.2
------------------------

The figures below come from ``flow/gated_tree_report.tcl`` on release 1.2's routed database, one session for each corner, with the hand-off parasitics of the corner (``rc_max`` at slow, ``rc_min`` at fast). Release 1.1's database, rebuilt from aa0db6a, was read the same way for the hold buffers. Arrivals include the 5% late derate.

Bank gates and their branches at the slow corner:

.. code-block:: text

   bank gates: 275
   farthest register from its gate: mean 101.7 um, max 640.8 um, 35 of 275 over 200 um
   longest branch net (half perimeter): mean 127.3 um, max 685.8 um, 45 of 275 over 200 um
   bank width: mean 118.5 um, max 908.2 um, 46 of 275 over 200 um
   gate distance from its bank's centre: mean 12.5 um, max 183.1 um

   bank gate, widest 6                                  flops   box w x h um  farthest  net hpwl    routed
   u_register_file.u_read_data_gate.u_cell                 34    908 x    45     640.8     620.0     628.2
   g_lane[4].u_lane.u_quantizer.u_capture_gate.u_cell      60    732 x     8     383.7     318.7     330.4
   u_mask_reader.u_write_data_gate.u_cell                  72    681 x    19     359.2     301.9     325.4
   g_pair[1].u_coverage_port.u_capture_gate.u_cell         40    588 x     8     301.1     498.7     508.0
   g_lane[3].u_lane.u_configuration_gate.u_cell            79    585 x   280     390.8     375.5     380.3
   g_lane[0].u_lane.u_configuration_gate.u_cell            79    460 x   503     450.3     559.8     562.9

The widest banks lie along a macro's pin edge: the six error-line capture banks (60 flip-flops over about 725 um each), the three coverage captures and the mask reader's capture and write data. The gates were near the middle of their banks in the routed layout (12.5 um on average), but the branches behind them reached across the banks with single nets. Below the unit gates the nets were longer still: the lane gates' first nets spanned up to 2,479 um of their lanes.

Four banks have registers in two regions, split by a gap of over 150 um. The units named are those on the far side of each part's data pins, with the number of path ends:

.. code-block:: text

   g_lane[2].u_lane.u_configuration_gate: gap 299 um along y; 9 flops at (1359, 836) joined to
     g_lane[2].u_lane.u_mask_buffer 55, u_register_file.g_ink[2] 8; 70 flops at (1484, 1279) joined to
     g_lane[2].u_lane.u_quantizer 1102, g_lane[2].u_lane.u_mask_buffer 340, g_lane[2].u_lane.u_coverage_tracker 88
   u_plane_packer.u_beat_gate: gap 171 um along x; 3 flops at (2388, 836), 68 flops at (2614, 746)
   u_register_file.u_read_data_gate: gap 450 um along x; 1 flop at (149, 626), 33 flops at (982, 642) joined to
     u_register_file 815, u_mask_reader 99
   u_stream_unpacker.u_work_gate: gap 191 um along x; 96 flops at (142, 810), 1 flop at (394, 660)

Clock arrival by kind of register at the slow corner, and by gates in series:

.. code-block:: text

   ungated          778 registers, 2.209 to 2.360 ns, mean 2.297
   bank_in_unit    2316 registers, 2.170 to 2.331 ns, mean 2.265
   unit            3369 registers, 2.210 to 2.415 ns, mean 2.271
   bank            3731 registers, 2.229 to 2.413 ns, mean 2.294
   all registers: spread 0.246 ns

The means of the four kinds lie within 32 ps of each other, so the builder had balanced the gated branches on average. The spread came from within each kind, about 0.15 to 0.2 ns, and from the routed wires: the tree builder's own estimate was 127 ps, the end of the clock-tree stage read 0.299 ns on placement estimates and the routed tree 0.246 ns.

The worst hold paths at the fast corner launch behind two gates and capture on the ungated lane tree:

.. code-block:: text

   slack  launch                                          clock -> capture                                        clock  skew
   0.038  g_lane[3].u_lane.u_code_grouper.group_count[0]  0.925 -> g_lane[3].u_hop_group.g_stages.stage[0][16]   1.049  +0.125
   0.040  g_lane[3].u_lane.u_code_grouper.group_codes[14] 0.923 -> g_lane[3].u_hop_group.g_stages.stage[0][14]   1.049  +0.126
   0.049  g_lane[4].u_lane.u_code_grouper.group_codes[7]  0.949 -> g_lane[4].u_hop_group.g_stages.stage[0][9]    1.051  +0.102

   of the 400 worst hold ends    paths  worst slack  mean skew
   bank_in_unit -> ungated         134        0.038     +0.062
   unit -> ungated                  40        0.054     +0.074
   bank -> bank                    329        0.076     +0.004

Hold buffers by the kind of launch and capture register of the worst hold path through each:

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Release 1.1
     - Release 1.2
   * - register into a memory input
     - 633
     - 763
   * - ``clk_axi`` bank into a lane's page configuration (``bank -> bank_in_unit``)
     - 0
     - 510
   * - other register to register
     - 114
     - 331
   * - memory output into a register
     - 93
     - 11
   * - total
     - 840
     - 1,615

The 775 extra buffers sit mostly on paths from the register file's banks into the lanes' page configuration registers. These run between ``clk_axi`` and ``clk_core``, whose hold uncertainty is 0.15 ns, and release 1.1 had a hold multiplexer on each, which release 1.2 removed. The rest are paths into memory inputs, which ask up to 0.39 ns of hold at the fast corner against a clock lead that shrinks there to about 0.25 ns, and direct transfers between gated banks. A second cause lies in the flow: hold was repaired before routing with 0.1 ns in hand on estimates that read the tree's spread up to 0.1 ns worse than the routed tree.

Trial trees
-----------

Each trial built the tree on the placed database (release 1.2's placement for t0 to t4) and read it on placement estimates. Latency and skew are the tree builder's own figures for ``clk_core`` (``CTS-0901``); the spread is over all ``clk_core`` registers after the builder; nets are those below a gate with a half perimeter over 200 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency (ns)
     - Skew, spread (ns)
     - Gated nets over 200 um, longest
     - Result
   * - t0: release 1.2's settings
     - 2.009 to 2.173
     - 0.164, 0.172
     -
     - reference
   * - t3: ``-max_skew 0.1``
     - 2.166 to 2.294
     - 0.128, 0.135
     -
     - 0.13 ns later for 37 ps of spread
   * - t4: bank gates at their banks
     - 1.889 to 2.045
     - 0.157, 0.165
     - 152, 1,811 um
     - 0.12 ns earlier, kept
   * - t4 with clusters of at most 100 um
     - 2.081 to 2.203
     - 0.122, 0.128
     - 141, 1,588 um
     - kept
   * - t2: ``-distance_between_buffers 190``
     - 3.758 to 3.902
     - 0.144
     -
     - repeaters on the whole trunk, dropped
   * - gated levels built first, with 190 um between buffers, then the roots
     - 2.774 to 3.078
     - 0.304
     - 179, 546 um
     - dropped
   * - nets below gates split after the tree (352 buffers)
     - 1.929 to 3.149
     - 1.220
     - 78, 408 um
     - dropped
   * - gated levels built and split first (1,789 buffers), then the roots
     - 1.937 to 3.898
     - 1.961
     - 56, 377 um
     - dropped

Placing each bank gate at the mean place of its registers took 0.12 ns off the latency, and clusters of at most 100 um took the spread from 0.165 to 0.128 ns. None of the three ways of cutting the nets below the gates to 200 um kept the insertion near 2 ns. A lane gate drives about 1,200 registers spread over its band, and the tree builder reaches them with long nets from strong buffers. Repeaters every 200 um add about 0.1 ns at the slow corner each, so the far branches of a lane came out up to 1 ns later than the near ones, and the builder's balance of the gated levels against the root was lost when they were built apart.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (ns)
     - Clock skew (ns)
     - Hold buffers
     - Power (mW)
     - What followed
   * - a1: gates at their banks, clusters of 100 um, cut resistance from the LEF everywhere, hold margin 0.1 ns before routing
     - -, 0.087 (hand-off extraction)
     - 0.210 (hand-off extraction)
     - 1,900
     - 63.99
     - memory inputs took 726 hold buffers
   * - a2: macro lead 0.9 ns, hold repaired before routing with no margin
     - -, 0.074 (hand-off extraction)
     -
     - 1,478
     -
     - the global-route repair added 939 on estimates
   * - a3: no hold repair before routing; routed balance (697 delay cells), hold repaired on routed wires with 0.075 ns
     - 0.544, 0.049
     - 0.153
     - 724
     - 64.49
     - a delay cell ahead of a lane's coverage tracker took 0.38 ns of setup; sign-off read 26 ps less hold than the repair
   * - a4: delay cells kept off leaves that launch paths under 0.9 ns of setup, hold margin 0.1 ns
     - 0.644, 0.078
     - 0.164
     - 1,164
     - 64.88
     - setup still 0.28 ns below release 1.2 with no delay cell on its path
   * - a5b: a4 without balance, hold margin 0.09 ns
     - 0.646, 0.068
     - 0.158
     - 1,025
     - 63.72
     - compared with a5
   * - a5: a5b with the platform's cut resistance everywhere, so release 1.2's placement
     - 1.018, 0.038
     - 0.190
     -
     - 63.36
     - the placement with the LEF's cut resistance cost the setup; the repairs with the platform's missed hold
   * - a6: release 1.2's placement, the LEF's cut resistance from the tree on, balance per clock on the slow corner's capacitance (86 delay cells)
     - 0.924, 0.067
     - 0.141
     - 933
     - 63.85
     - sign-off's electrical check failed: hold repair made a scan input's port buffer smaller, 1.086 ns of transition at slow
   * - a7: transitions held to 0.85 ns in the routed repairs, ``clk_axi``'s root matched again on routed wires (167 delay cells)
     - 0.924, 0.065
     - 0.142
     - 926
     - 63.96
     - the clock check found two ``clk_axi`` to ``clk_core`` pairs 0.188 ns apart at slow
   * - a9: the ``clk_axi`` tree moved by a size change at its root
     - 0.924, 0.069
     - 0.142
     - 985
     - 63.97
     - nine pairs from the register file into lane 2 still 0.151 to 0.158 ns apart at slow
   * - a10: pairs over 0.135 ns trimmed by a delay cell at the early register's leaf (6 cells)
     - 0.924, 0.062
     - 0.136
     - 967
     - 63.96
     - the worst pair fell to 0.119 ns, but hold at the fast corner fell below the goal on a memory data input
   * - a11: the last hold endpoints mended on sign-off's extraction corners (5 cells)
     - 0.924, 0.070
     - 0.136
     - 972
     - 63.96
     - final layout of release 1.3

Setup, hold, skew and power of a3 to a11 are sign-off's, from runs of ``power``, ``slack``, ``clocks`` and ``electrical`` on each layout. In a3 the balance aimed every leaf at the latest register of both trees and padded 697 leaves, which cost 0.81 mW, more than the power held from release 1.2 allows. Balancing each clock against its own latest register, on the extraction scaled as sign-off's slow corner, needed 86 to 167 delay cells.

Moving placement to the LEF's cut resistance changed the placement of the lane recurrence and cost 0.37 ns of setup in sign-off (a5 against a5b). The placement therefore keeps the platform's values and stays release 1.2's, and the later stages take the LEF's. With the platform's values the flow read hold 30 ps better than sign-off (a5).

Hold repaired before routing asked for buffers by the estimates, which read the tree's spread at 0.30 to 0.34 ns where the routed tree has 0.21 ns (a1, a2). Repairing only on the routed wires halved the count. The layout tool's own routed repair added 928 cells on a6's balanced tree, where ``repair_timing -hold`` on a read SPEF with incremental routing, in OpenROAD's commands alone, added 4,118 for the same margin.

Release 1.3's tree
------------------

The flow of commit 5d4c569 built the tree as a7 did and then moved the whole ``clk_axi`` tree by one size change at its root (a9). Before that move, the register pairs joined across the clocks read -0.195 to +0.056 ns from ``clk_axi`` to ``clk_core`` and +0.037 to +0.119 ns the other way, so a move of 0.04 to 0.085 ns would have brought them all within 0.150 ns. The root buffers' sizes offer no such step. The first buffer at ``buf_8`` moved the tree 0.084 ns in the balance's own timing, and once routed the pairs from the register file's early leaves into lane 2's page configuration, the latest registers of ``clk_core`` at 2.00 ns, read 0.155 ns. The clock check on the hand-off parasitics found nine of them over 0.150 ns, up to 0.158 ns from ``ink_enable[2]`` to lane 2's ``active``:

.. code-block:: text

   FAIL path skew 0.158 ns from u_register_file.ink_enable[2]$_DFF_PP1_/CLK to g_lane[2].u_lane.active$_DFF_PP0_/CLK (hold), over 0.150
   FAIL path skew 0.155 ns from u_register_file.g_ink[2].ink_thresholds_value[6]$_DFF_PP1_/CLK to g_lane[2].u_lane.page_thresholds[6]$_DFF_P_/CLK (hold), over 0.150

Those launch registers sat at 1.84 ns, at the early end of ``clk_axi``'s 1.84 to 1.99 ns. The pair trim (a10) reads the pairs as the clock check takes them, 30,224 of them, and gives the leaf of each pair's early register a delay cell where every other pair of that leaf stays within 0.135 ns. Five leaves of the register file took a ``sg13g2_buf_2`` in the first round. The lighter load made the neighbouring ``cfg_width`` leaf 0.02 ns earlier, so its pair into lane 2 rose from 0.133 to 0.154 ns, and a second round trimmed that leaf too:

.. code-block:: text

   pairs: round 1, 5 delay cells, the worst pair now +0.154 ns from u_register_file.cfg_width[2]$_DFF_PP0_/CLK to g_lane[2].u_lane.last_column[9]$_DFF_PP0_/CLK
   pairs: leaf clkbuf_leaf_0__000845_, 0.154 ns apart, takes sg13g2_buf_2
   pairs: round 2, 1 delay cells, the worst pair now +0.123 ns from g_lane[1].u_lane.u_quantizer.carry[4]$_DFFE_PP0P_/CLK to g_lane[2].u_lane.page_thresholds[20]$_DFF_P_/CLK

The clock check then read the worst pair at 0.119 ns at slow, with none over 0.150 ns. Hold at the fast corner in a10 fell to 0.062 ns, under the goal, on a path from lane 3's write slot into its error-line memory. The routed repair had aimed at 0.09 ns on the nominal extraction and read that path at 0.091 ns, where sign-off's fast corner, with 12% less wire capacitance, read 29 ps less. A round of ``repair_timing -hold`` at a margin of 0.075 ns on the extraction scaled to sign-off's corners found five endpoints under it in ``shift`` mode and still added 2,084 cells there and 574 in ``func`` mode, and was dropped. The hold touch (a11) gives each endpoint under 0.075 ns on those scaled parasitics one cell beside its pin. The first try put the cells at the memory's origin, far from its pins, and sign-off's electrical check failed at 1.10 ns of transition on ``A_DIN[56]``; placed beside the pin, five ``sg13g2_buf_1`` cells on error-line data inputs of lanes 3 and 4, all found in ``shift`` mode, brought hold to 0.070 ns in both modes, and ``func`` mode then had no endpoint under 0.075 ns.

The figures of release 1.3 are from the layout of a11 (commit 1f3e707), which the clean-checkout sign-off run rebuilt with the same DEF (``runs/release_1_3.rst``): sign-off's ``power``, ``slack``, ``clocks`` and ``electrical`` groups, ``make clock-check`` on the hand-off parasitics and ``flow/gated_tree_report.tcl``. Release 1.2's are from its sign-off and from the same check and report on its final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - clock gates (bank gates), copies
     - 283 (275), none
     - 283 (275), none
   * - clock buffers and delay cells in the trees (``clk_core``, ``clk_axi``)
     - 1,853 and 142
     - 2,141 and 210, 173 of them delay cells of the routed balance (167 by leaf, 6 by pair)
   * - mean insertion at slow, gated and ungated ``clk_core`` registers
     - 2.170 and 2.190 ns
     - 1.928 and 1.931 ns
   * - sign-off clock latency, ``clk_core`` and ``clk_axi`` at slow
     - 2.171 and 2.172 ns
     - 1.928 and 1.914 ns
   * - clock skew at slow, sign-off (``clock_skew_ns``)
     - 0.234 ns
     - 0.136 ns (``clk_core`` 0.136, ``clk_axi`` 0.130 in the clock check)
   * - skew of registers joined by a path at slow, clock check
     - -0.164 to +0.144 ns, 30 pairs over 0.150 ns
     - -0.117 to +0.119 ns, none over 0.150 ns
   * - skew at fast, clock check
     - 0.171 ns over ``clk_core``'s registers, pairs -0.138 to +0.139 ns
     - 0.126 ns, pairs -0.106 to +0.100 ns
   * - worst tree-pin slew at typical, and at slow
     - 0.257 ns at a buffer input (0.302 ns)
     - 0.142 ns at a buffer input (0.189 ns)
   * - longest net below a gate, nets over 200 um
     - 2,479 um, 157
     - 2,087 um, 156
   * - hold buffers
     - 1,615
     - 972 by the worst hold path through each: 376 from bank to bank behind a unit gate, 338 into memory inputs, 69 from memory outputs, 189 other
   * - hold WNS at fast, ``func`` and ``shift``
     - +0.037 and +0.037 ns
     - +0.070 and +0.070 ns
   * - setup WNS and TNS at slow
     - +0.922 ns, 0
     - +0.924 ns, 0
   * - memory clock lead at slow, clock check
     - 0.44 to 0.68 ns
     - 0.65 to 0.95 ns
   * - worst enable setup slack at a gate, slow
     - 1.700 ns
     - 0.970 ns (the packer's entry gate of ink 5, entry 0)
   * - power at typical: total, flip-flops, clock tree, logic, memories
     - 64.25, 33.93, 13.34, 9.71, 7.27 mW
     - 63.96, 33.94, 13.11, 9.64, 7.27 mW

The clock check read both releases' final layouts with their hand-off parasitics, whose capacitance is scaled as sign-off's. Release 1.3's gate delays, read the same way, are 0.22 ns for a gate and 0.40 ns for a gate with its first buffer at the slow corner, 0.09 and 0.17 ns at the fast one, on average. Registers behind no gate, one gate and two gates arrive at 2.025, 2.021 and 2.029 ns at the slow corner with the 5% late derate, and at 0.89 ns at the fast one.

Not met, and not checked
------------------------

The nets below the gates are not held to 200 um (``signoff/pending``). The lane gates' trees keep long nets from strong buffers, since cutting them cost up to 2 ns of insertion in the trials, and 45 of the 275 bank gates still have a branch net over 200 um. The clock check therefore fails on 150 ``clk_core`` and 6 ``clk_axi`` nets, the longest 2,087 um below lane 0's gate, and ``make signoff`` fails with it.

The views check fails on one arc in both ``shift`` views of the new layout, and failed the same way on a9's layout: the Liberty setup arc of ``s_axi_rready`` falling is 0.36 ps (typical) and 0.23 ps (fast) from the timer's port path, against its 0.1 ps for setup and hold arcs. On that path the timer gives the output of a ``sg13g2_nand3b_1`` the 0.071 ns edge of its ``B`` input, where the path's own input ``A_N`` gives 0.055 ns, and the next gate's delay follows that edge. The timing model's arc most likely carries the port's own edges, which would explain the difference; this was not proved by a separate run. Both values lie far inside the 2% of the period to which the hand-off views are held against sign-off, and the item is listed in ``signoff/pending``.

The balance and the hold repair read the layout tool's extraction, scaled by 12% in capacitance. On the final layout the trees' mean arrivals agree with the hand-off extraction within 1 ps, but single pairs moved by up to 4 ps between the pair trim and the final layout, which the 0.135 ns aim of the trim allows for. The hold touch read the fast corner 4 ps kinder than sign-off on its worst endpoint. The delay cells and gate moves were not proved equal by a separate run: equivalence of the final netlist with the RTL stands for them in sign-off. No ATPG was run.
