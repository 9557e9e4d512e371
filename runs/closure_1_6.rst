Closure of the full build of release 1.6
========================================

Release 1.6 closes release 1.5's build in the same outline, pins, LEF pin shapes, memory places, power grid, spare groups, decap and trunk rule. The plan is in the design plan, section Closure of the full build of release 1.6, and its review in the design review, section Closure plan of release 1.6. Trial layouts were built with ``make layout`` on eight threads in a second checkout and judged with ``make clock-check`` and ``signoff run signoff/halftone_engine.toml --only slack,power,clocks,goals``. The figures of the release itself are in the run record Release 1.6.

Diagnosis of release 1.5
------------------------

These readings were taken on release 1.5's final layout (ba9bfc0, DEF a1f391ef) and its sign-off run before any change.

Power by class, from sign-off's power run at the typical corner (``make power-classes``, ``runs/power_classes_1_5.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - memories
     - 10
     - 7.277
   * - flip-flops and latches, functional
     - 10,215
     - 34.230
   * - spare flip-flops
     - 198
     - 1.025
   * - clock-tree buffers
     - 2,283
     - 11.940
   * - copies of unit gates
     - 239
     - 1.399
   * - bank gates
     - 419
     - 1.137
   * - delay cells of the balance
     - 875
     - 1.015
   * - hold buffers
     - 880
     - 0.112
   * - decap, leakage at typical
     - 22,985
     - 0.015
   * - other logic
     - 47,223
     - 9.681
   * - total
     - 85,327
     - 67.831

The spares' own power is 1.025 mW. The switching of the leaf nets that they loaded is counted with the tree buffers and was not measured apart.

The registers' clock spread at the slow corner was 0.214 ns for ``clk_core`` and 0.157 ns for ``clk_axi`` (``make late-registers``, equal to sign-off's 0.21436 ns to 0.1 ps). One spare flip-flop set the early end, 0.028 ns of the spread. The latest 1% (97 ``clk_core`` registers from 1.764 ns, 6 ``clk_axi`` registers from 1.722 ns) are listed with their path from the root in ``runs/late_registers_1_5.tsv`` and ``runs/late_register_paths_1_5.tsv``:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``clk_core``
     - ``clk_axi``
   * - a delay cell of the balance, 0.11 to 0.15 ns each, which landed the registers 0.03 to 0.06 ns past the balance's aim
     - 75 on 17 leaves
     - 4 on 2 leaves
   * - a gate behind a gate (the packer's ink 3 side and entry gates, 111 um below the second)
     - 20 on 4 leaves
     -
   * - an extra level (the unpacker's input-flag gate below 8 trunk buffers against 6, ``s_axi_rresp`` below 5 against 3)
     - 2 on 1 leaf
     - 2 on 1 leaf

No register was late for a long trunk, the edge of the die or a far gate copy. The capture registers of all five failing pairs were in the list, each behind a delay cell of the balance.

The five pairs, as the balance read them and as sign-off's slow SPEF reads them, on the same final database:

.. list-table::
   :header-rows: 1

   * - Pair
     - Balance (ns)
     - Sign-off (ns)
   * - ink 3 ``offset_y[2]`` to lane 3 ``page_offset_y[2]``
     - 0.1810
     - 0.1623
   * - ink 3 ``offset_y[3]`` to lane 3 ``page_offset_y[3]``
     - 0.1808
     - 0.1621
   * - ink 3 ``offset_y[4]`` to lane 3 ``page_offset_y[4]``
     - 0.1805
     - 0.1617
   * - ``cfg_height[1]`` to ink 4 ``offset_x[1]``
     - 0.1550
     - 0.1516
   * - ``cfg_height[11]`` to ink 4 ``offset_y[3]``
     - 0.1515
     - 0.1500

The balance read these pairs harsher than sign-off, not kinder, and its own log ended with the first three at 0.183 ns, over its aim, because a buffer at their early leaf would have pushed that leaf's other pairs over 0.125 ns. Branch by branch on the first pair, the ``clk_core`` side (10 stages through the long trunks) arrived 36 ps later in the balance's reading and the ``clk_axi`` side 18 ps later. The arrival measure, the rules file, the cut resistances and the coupling were each ruled out. The cause is the extractor: over all 3,818 clock nets at the slow corner the layout tool read 21.16 pF on the trunk-rule nets against sign-off's 18.61 pF (13.7% more) and 13.39 against 11.95 pF on the default rule (12.1% more), and it read the trunk rule's double-width Metal3 and Metal4 at 0.213 and 0.215 ohm/um, where sign-off reads 0.430 and 0.438, since the kit's extraction rules hold one width a layer. Giving the balance's SPEF sign-off's capacitance per net took the first pair to 0.1662 ns, so capacitance made 14.8 ps of its 18.7 ps gap. Across all pairs the old reading differed from sign-off's by -37 to +31 ps.

Trunk-rule wire by layer in the routed DEF (``make clock-wires``), with the 874 nets of the balance's cells, which take the rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - Nets
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
     - Total (um)
   * - ``clock_trunk``, release 1.5
     - 1,857
     - 23,473
     - 40,107
     - 43,834
     - 32,881
     - 141,624
   * - ``clock_trunk``, release 1.6
     - 1,026
     - 4,351
     - 63,434
     - 58,546
     - 220
     - 126,676

The rule widened only Metal3 and Metal4, and the global router prices a rule's wire by its width and spacing on each layer, so it found those two layers the dearest for the trunks: release 1.5's global routes held 84.0 mm of trunk wire on Metal2 and 82.3 mm on Metal5 against 1.3 mm on Metal3 and Metal4. On a copy of release 1.5's global route, OpenROAD's clock layer range alone held the 763 trunks that feed no gate but not the 220 nets into gates, whose clock pin the router takes for a register's; a per-net layer setting had no effect; the range with Metal2 and Metal5 priced at three times the rule's width and spacing left 0.0 mm on Metal2 and 1.0 mm on Metal5 at 21.6% use against 20.1%, with every over-full edge still holding free tracks. The release 1.6 figures are of its final layout. The Metal2 left is the reach from the cells' Metal1 pins.

Copies of the lane gate
-----------------------

The quantizer, the coverage tracker and the lane give each group of registers a copy through a table in the RTL (``COPY_OF``). For the trial the tables were set to one copy a unit (the quantizer 1, the tracker 1, the lane 3: FIFO, grouper and page configuration), and that netlist was placed by the flow at weight 16. ``flow/choose_copies.py`` then merged groups, nearest first, while the registers and bank gates of the merged group stayed within 180 um (width plus height) in every lane, with release 1.5's netlist naming the groups (``runs/copy_choice_1_6.txt``). The trial placement did not gather a unit's registers: most single quantizer groups spread 150 to 600 um in it. So the quantizer went from 23 to 21 copies, the lane from 7 to 5 and the tracker kept 7, 24 copies fewer in all, not the 110 that the plan hoped for.

The first trial of the chosen netlist placed one quantizer register (lane 2's ``previous_drop``) 300 um from the other 31 of its group, which gave a 419 um net below the gate at global route, and the packer's output beat spread 280 um in a column along the east pins. The beat's gate was split by halves of the data word, and a gate whose registers spread over 180 um after global placement now weighs 64 in a second pass. The global-route tree of that netlist then had no net below a gate over 200 um (longest 173.4 um).

.. list-table::
   :header-rows: 1

   * - Gates
     - Release 1.5
     - Release 1.6
   * - copies of unit gates (``u_clock_gate``)
     - 239, 1.399 mW
     - 215, 1.303 mW
   * - bank gates
     - 419, 1.137 mW
     - 420, 1.136 mW
   * - all
     - 658
     - 635

A copy draws 6.06 uW in release 1.6 against 5.85 uW, so the 24 fewer copies saved 0.10 mW. The netlist is proved equal to release 1.4's RTL with gates read as enables (``make split-equivalence``, EQUIVALENT), and the proof of the case with a capture slice given the delayed answer's enable ends NOT-EQUIVALENT as it should (``make split-equivalence-case``). The clock-gating check covers all 635 gates and passes.

Spare flip-flops
----------------

The 198 spare flip-flops' clock pins are tied low. The flow check passes in both modes and prints ``198 spare flip-flops left out``; its new case fails on the register file's ``cfg_bias_enable`` with its clock tied and on a spare whose data pin was moved onto a live net, while leaving out the other 197. Before the change was kept, a full flow of release 1.5's netlist with tied spares ran through scan stitching (chains of 1,277 and 1,275 cells, as before), the tree, the balance, hold repair and the final stage, the scan shift simulation passed and equivalence held; only the clock check needed to leave idle spares out of its sink count. On placement, five seeds gave 0.07 to 0.86 ns of setup with tied spares and 0.38 to 0.83 ns with clocked ones, so the tie moves nothing beyond the placer's draw. The spares draw no power in release 1.6.

``make spare-leaves`` gives, for each group, the nearest leaf with fewer than eight loads of each clock and below a gate, with its distance (``runs/spare_leaves_1_6.tsv``):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Median distance
     - Farthest group
   * - ``clk_core``, ungated
     - 77.8 um
     - ``spare_east_2_1``, 467.6 um
   * - ``clk_axi``, ungated
     - 606.2 um
     - ``spare_7_12``, 1,983.8 um
   * - below a gate
     - 32.8 um
     - ``spare_5_12``, 359.3 um below lane 3's tracker copy

The ``clk_axi`` leaves stand around the register file, so a ``clk_axi`` fix away from the west gap would need a leaf added.

Balance on sign-off's extraction
--------------------------------

The balance now writes the routed DEF and extracts it with OpenROAD's extractor as sign-off does. The trials ran on release 1.5's routed database, as the trial tree:

.. list-table::
   :header-rows: 1

   * - Balance
     - First pair, balance / sign-off (ns)
     - Pairs over 0.150 ns, sign-off
     - Worst pair (ns)
   * - release 1.5's, as it was
     - 0.1833 / 0.1657
     - 4
     - 0.1657
   * - sign-off's extraction, aim 0.125 ns
     - 0.1690 / 0.1690
     - 18
     - 0.1690
   * - and aim 0.140 ns
     - 0.0671 / 0.0671
     - 5
     - 0.1710
   * - and the pairs listed as the clock check lists them
     - 0.0671 / 0.0671
     - 0
     - 0.1391

With sign-off's extraction the balance's figures equal sign-off's to 0.01 ps over all 25,970 pairs, so no margin is kept for the extraction. The 10 ps between the aim and the check's 0.150 ns is for the hold repair and the final stage, which moved release 1.5's pairs over 0.120 ns by -3.4 to +4.0 ps. The pairs are now listed from register clock pins at the slow corner without derates, as the clock check lists them, which found 769 pairs that the balance's old list missed (up to 0.171 ns).

On release 1.6, with the padding toward the latest registers dropped, the balance placed 21 delay cells (release 1.5: 875), the pairs stood 0.196 ns apart at worst before it and 0.145 ns after it in its own reading, and the clock check on the final layout with the hand-off parasitics passes at every corner and mode (pairs -0.141 to +0.141 ns at the slow corner).

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - A
     - the chosen copies, two-pass placement, release 1.5's balance
     - setup +0.635 ns in the flow's report (lane 3's recurrence); 3 pairs at 0.155 to 0.157 ns; 0.187 ns of slew at typical at the far end of a 2,291 um first-level ``clk_core`` net
     - the placement
   * - B
     - one placement pass
     - setup +0.998 ns, but over 160 pairs over 0.150 ns (up to 0.234 ns), a 423.7 um net below a quantizer gate, slew 0.248 ns, hold +0.037 ns in the flow's report
     - no
   * - C
     - A with setup repaired toward 0.9 ns at global route
     - setup +1.115 ns; one pair at 0.151 ns; the slew of A
     - yes
   * - D
     - C with the long tree net's loads split between its driver and a copy
     - ``clk_core`` spread 0.555 ns and over 1,400 pairs over 0.150 ns, since the copy's branch came early
     - no
   * - E
     - the spares on the tree while it is built, tied low after
     - the first-level net still 2,326 um
     - no
   * - F
     - C with tree cells at most 800 um apart, the balance on sign-off's extraction without padding
     - setup +1.070 ns, hold +0.070 ns, 65.26 mW in sign-off; clock check passes at every corner and mode; the record run then failed sign-off's electrical check on 25 pins at up to 1.285 ns
     - yes
   * - H
     - F with the test-mode, scan-enable and tied nets repaired for slew at global route (below)
     - setup +1.058 ns, hold +0.071 ns, 65.24 mW, the electrical check passes; clock check passes at every corner and mode
     - yes, the final layout
   * - G
     - a second placement pass at weight 32 in place of 64
     - setup +0.43 ns on the placement estimate and 5 gates still over 180 um
     - no

Setup on the placement estimate varied from 0.07 to 0.87 ns with the netlist, the seed and the second pass, so the passes were judged on the routed trees, not on placement.

Results
-------

Release 1.6's power by class on its final layout (``runs/power_classes_1_6.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5 (mW)
     - Release 1.6 (mW)
   * - memories
     - 7.277
     - 7.275
   * - flip-flops and latches, functional
     - 34.230
     - 34.198
   * - spare flip-flops
     - 1.025
     - 0.000
   * - clock-tree buffers
     - 11.940
     - 11.331
   * - copies of unit gates
     - 1.399
     - 1.303
   * - bank gates
     - 1.137
     - 1.136
   * - delay cells of the balance
     - 1.015
     - 0.041
   * - hold buffers
     - 0.112
     - 0.130
   * - decap, leakage at typical
     - 0.015
     - 0.014
   * - other logic
     - 9.681
     - 9.811
   * - total
     - 67.831
     - 65.240

The gates take 2.44 mW against the plan's share of 1.73 mW, and the dropped padding and the spares repay it. The registers' clock spread at the slow corner is 0.229 ns for ``clk_core`` and 0.192 ns for ``clk_axi`` (sign-off's clock skew 0.229 ns), with no goal. Its latest 1% (``runs/late_registers_1_6.tsv``) sit for ``clk_core`` on leaves with an extra level (59 registers), on long trunks (22), behind a gate behind a gate (9) and on a slow branch (7), and for ``clk_axi`` behind the balance's one delay cell there (4) and an extra level (2). The mean insertion at the slow corner is 1.724 ns for ``clk_core`` and 1.686 ns for ``clk_axi``.

The record run of the layout of trial F failed sign-off's electrical check on 25 pins at the slow corner, all behind constant nets that no repair had sized: first the SCE pins of lane 3's gate copies at up to 1.285 ns, behind an inv_1 of the ``test_mode`` tree on a 1.2 mm net, and once that tree was repaired, RESET_B pins of flip-flops without a reset at up to 1.152 ns, behind an inv_1 on 1.2 mm of their tie-high tree, 21 inverters from the tie. The repairs pass over nets that case analysis or a tie holds constant, while sign-off judges the slew of every net. The global-route stage now repairs the ``test_mode`` and ``scan_en`` trees with the case analysis taken off, and gives size 4 to every inverter or buffer that a tie feeds and whose net spans over 150 um (88 drivers). The electrical check then passes, and the worst data transition at the slow corner is 0.887 ns, at a gate copy's SCE pin (``make worst-slew``).

The enable budget was read at every gate, the farthest copies first (``make enable-budget``): the least slack over the 635 gates is 1.575 ns, at the unpacker's limit gate, and lane 0's code-grouper copy, 2,212 um from the FIFO register that launches its enable, keeps 2.857 ns. The streams of the routed netlist equal those of the sky130 reference netlist synthesized from the same RTL on all twelve runs (``make compare-streams``).

Not checked
-----------

No metal fix with a spare flip-flop was made. The balance's 10 ps for the stages after it was measured on release 1.5's pairs, not on release 1.6's. The per-unit trial placement was made in a second checkout with the ``COPY_OF`` tables set by hand to one copy a unit, and is not rebuilt by a make target; its result is kept in ``runs/copy_choice_1_6.txt``.
