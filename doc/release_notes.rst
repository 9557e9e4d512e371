Release notes
=============

Release 1.8
-----------

Release 1.8 is commit 11cfbf0. It times ``scan_en`` in ``shift`` mode. Release 1.7's ``shift`` constraints held it at 1 by case analysis, so no path from the port into the test enables of the scan flip-flops and bank gates was timed, and its views carried no ``scan_en`` arc. The ``shift`` constraints of both grades now give it the scan budget against both clocks, the layout is rebuilt from them, and the flow's hold repair puts two delay cells at the port. The RTL, the synthesized netlist and every cell but the hold, fill and decap cells are release 1.7's. Its review case is in ``doc/design_review.rst``, section Scan enable timing of release 1.8, the diagnosis and the figures before and after in ``runs/scan_enable_1_8.rst``, and the record and release runs in ``runs/release_1_8.rst``. Its figures are in the README.

Release 1.7
-----------

Release 1.7 is commit 966f567. It adds a 140 MHz speed grade, ``halftone_engine_140``, signed off on the same layout as the 120 MHz grade, with constraints, a design file and timing views of its own. The RTL and the synthesized netlist are release 1.6's, and the outline, pins, memory places and grid too. The layout is built with the 140 MHz constraints (``doc/plan.rst``, section Speed grade of release 1.7), and its review cases are in ``doc/design_review.rst``, section Speed grade plan of release 1.7. The run record (``runs/speed_grade_1_7.rst``) gives the diagnosis of release 1.6 at 140 MHz, where only the lane recurrence failed, the trial layouts and the figures before and after at both grades, and ``runs/release_1_7.rst`` the record and release runs. Its release run on a fresh clone ended **SIGNOFF PASS** on both levels with 30 checks each and nothing pending, and every project check passed at both grades: setup +1.524 and +0.334 ns, hold +0.080 ns at fast in both modes, 65.88 and 76.85 mW on the workload. Its ``shift`` constraints held ``scan_en`` at 1, so its views give no ``scan_en`` arc.

Release 1.6
-----------

Release 1.6 is commit a29f32f. It is built from synthesis with release 1.5's function and closes release 1.5's build as the plan describes (``doc/plan.rst``, section Closure of the full build of release 1.6), and its design review's cases are in ``doc/design_review.rst``, section Closure plan of release 1.6. The reason for its RTL change, the copies of the lane gate chosen again and the output beat's gate split in two, is release 1.5's power by class. ``make split-equivalence`` proves its netlist equal to release 1.4's RTL. The run record (``runs/closure_1_6.rst``) gives release 1.5's diagnosis, the copy choice, the spares, the balance on sign-off's extraction, the trunk layers and the trial layouts, and ``runs/release_1_6.rst`` the release run.

Release 1.6 (a29f32f) closes release 1.5's build in the same outline, pins, LEF pin shapes, memory places, power grid, spare groups, decap and trunk rule (``runs/closure_1_6.rst``). The copies of the lane gate were chosen again from a placement of the per-unit split (215 against 239) and the packer's output beat takes two gates, 635 in all; the spare flip-flops' clocks are tied low; the routed balance reads its arrivals on sign-off's extraction, holds only the register pairs that a path joins, and no longer pads early leaves toward the latest registers; the tree builder keeps its cells within 800 um of each other; the trunks route on Metal3 and Metal4; and the test-mode, scan-enable and tied nets, which the repairs passed over as constants, are repaired for slew. Power is 65.24 mW against the goal of 66.0 mW derived by class, setup +1.058 ns, hold +0.071 ns, and the clock check passes with no net below a gate over 200 um (172.4 um) and no pair joined by a path over 0.150 ns (0.141 ns). The global clock spread, no longer a goal, is 0.229 ns. Its release run on a fresh clone ends **SIGNOFF PASS** with 30 checks and nothing pending, and every project check passes (``runs/release_1_6.rst``).

Release 1.5
-----------

Release 1.5 is commit ba9bfc0. It is built from synthesis with release 1.4's RTL and testbench, the clock gates split by region in the RTL, as the plan describes (``doc/plan.rst``, section Next full build of release 1.5), and its design review's cases are in ``doc/design_review.rst``, section Next full build review. ``make split-equivalence`` proves its netlist equal to release 1.4's RTL. The run record (``runs/full_build_1_5.rst``) gives the trial layouts, the power of the split, the clock tree before and after, the routing rule, the spare and decap cells and the views-check run, and ``runs/release_1_5.rst`` the release run.

Release 1.5 (ba9bfc0) is a new build of the whole block with release 1.4's function, in release 1.4's outline, pins, LEF pin shapes, memory places and power grid (``runs/full_build_1_5.rst``). Every clock gate that had a net over 200 um below it is split in the RTL into one gate per region or stretch of macro edge, 658 gates against 283, the net below each gate weighs 16 times in global placement, the clock trunks route on a double-width, double-spacing rule on Metal3 and Metal4, 99 groups of spare cells and 23,283 decap cells (683 pF) are placed, and the shift mode holds the 1.0 ns transition limit, which closes the views check's last arc. Its synthesized netlist is proved equal to release 1.4's RTL with every gate read as an enable. Only one net below a gate stays over 200 um (203.9 um, against 156 nets up to 2,087 um in release 1.4), setup is +0.997 ns and hold +0.071 ns. That net and three targets stay open in ``signoff/pending``: power is 67.83 mW against 64.50 mW, because the gate copies and the clocked spare flip-flops switch every cycle, the registers' clock spread is 0.214 ns against 0.150 ns, and five register pairs joined by a path stand up to 0.162 ns apart, so the clock check still fails. Its release run on a fresh clone ends SIGNOFF FAIL on those two goals alone, with the 29 other checks passing, and every project check passes but the clock check (``runs/release_1_5.rst``).

Release 1.4
-----------

Release 1.4 is commit fecb01e. It changed the function as an ECO on release 1.3's routed database, as the plan describes (``doc/plan.rst``, section Functional ECO of release 1.4), with the RTL, model and testbench changes as patches applied to a copy of release 1.3's sources and a sign-off level of its own. Its release run on a fresh clone ended SIGNOFF PASS on both levels, and every project check passed on both but the clock check and the views check, on the items listed in ``signoff/pending``. Its patches are now folded into ``rtl/`` and ``tb/``, and its ECO level, patches and ECO scripts have left the tree, so release 1.4 and its ECO are built from a checkout of fecb01e, where ``make eco-layout`` and ``make signoff`` rebuild them. The RTL and testbench of this tree hold release 1.4's function, and the next full build is made from them.

Release 1.4 (fecb01e) adds ``STATUS.PAGE_DONE`` and ``PAGE_COUNT``, raises the revision in ``ID`` to 0x02 and fixes a known fault of release 1.3: a write of 1 to ``STATUS.FRAME_ERR`` cleared the bit at both core edges of the next ``clk_axi`` cycle, so a framing fault at the first of them was lost. It is an ECO on release 1.3's routed layout, with its own sign-off level (``signoff/halftone_engine_eco.toml``) and a record in ``runs/functional_eco.rst``: 117 patch cells and 25 repair cells added, 330 nets routed again, no cell of release 1.3 moved or removed, setup +0.897 ns, hold +0.069 ns at fast, 64.09 mW. Its release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout, ends **SIGNOFF PASS** on both levels, 31 checks on the ECO's and 30 on release 1.3's (``runs/release_1_4.rst``). The same two project checks as in release 1.3 stay open on both levels, the nets below clock gates and one views-check arc, so ``make signoff`` exits with an error; the cause named for the arc in release 1.3 was disproved by a run. The outline, pins and LEF pins are release 1.3's.

Release 1.3
-----------

Release 1.3 is commit f455e10. It builds the gated clock tree from the banks and the floorplan (``doc/plan.rst``, section Clock tree): each bank gate is placed at its bank before the tree is built, no gate is copied, and after routing the tree is balanced again on extracted wires, the ``clk_axi`` tree is moved to sit evenly against ``clk_core``, the last register pairs over 0.135 ns get a delay cell at their early leaf, and hold is repaired on routed wires only, with the last endpoints mended on sign-off's extraction corners. The design review's cases and findings are in ``doc/design_review.rst``, section Clock tree review, and the diagnosis, the attempts and the figures against release 1.2 in ``runs/gated_clock_tree.rst``. The RTL, the testbench, the outline, pins, memory places and power grid are release 1.2's. Its release run ended SIGNOFF PASS with 30 checks, the kit's extra DRC rules found nothing in the clean-checkout run of 1f3e707 with the same layout, and every project check passed but the clock check and the views check, on the items listed in ``signoff/pending``.

Release 1.3 (f455e10) ends **SIGNOFF PASS** with the release bars on a clean checkout, at 63.96 mW on the workload at the typical corner, setup +0.924 ns at the slow corner and hold +0.070 ns at the fast corner in both modes (``runs/release_1_3.rst``). It rebuilds release 1.2's clock tree from its banks: clock skew fell from 0.234 to 0.136 ns, the hold buffers from 1,615 to 972, and every pin of both trees is within 150 ps at the typical corner. Two project checks stay open in ``signoff/pending``, so ``make signoff`` exits with an error. The nets below the clock gates are not held to 200 um (longest 2,087 um below lane 0's gate, 156 nets over, most of them below the lane gates), after three attempts that lengthened the insertion to 2.8 to 4.2 ns or spread it over 1 ns, and the views check finds one setup arc of the ``shift`` views 0.36 ps from the timer's path against its 0.1 ps bar, far inside the 2% of the period to which the views are held. The outline, memory places, pins and LEF pins are release 1.2's, so a chip floorplan built for release 1.1 or 1.2 takes it unchanged. The hand-off views have been built and checked against sign-off; the chip team has not yet taken them. Release 1.2 (513a41b, SIGNOFF PASS at its release at 64.25 mW) and release 1.1 (aa0db6a) stay buildable from their commits.

Release 1.2
-----------

Release 1.2 is commit 513a41b. It recovers power by putting 275 register banks on clock gates of their own, each enabled by its bank's load condition, with ``scan_en`` as their test enable, and removes their hold multiplexers. The census of release 1.1 (``runs/power_census.rst``) chose the banks, the plan gives the gates, their tree and the enable budget (``doc/plan.rst``, section Power), and the design review lists the cases worked against it (``doc/design_review.rst``, section Power review). The ports, registers, latency and buffering are those of release 1.1, the outline, memory places and pins are release 1.1's, and the locked testbench is unchanged. Its release run (``runs/release_1_2.rst``) ended SIGNOFF PASS with 30 checks, the kit's extra DRC rules found nothing in the clean-checkout run of 45311f1 with the same layout, and every project check passed.

Release 1.1
-----------

Release 1.1 is commit aa0db6a. It specifies the block's port latency and input buffering (``doc/interface.rst``, section Latency and buffering), which the neighbors need and the integration notes repeat, and adds the ``latency`` run that checks both exactly. That run catches the two mutants that release 1.0 left at the ports, so the mutant score reaches 26 of 30. Its release run (``runs/release_1_1.rst``) ended SIGNOFF PASS: timing in both modes at every corner, clocks, electrical checks, DRC, LVS, routing, antennas, IR drop, power, gate-level simulation, equivalence, the RTL match, crossings, coverage, mutants, the die-area goal and the record all pass, and so do the project's own checks. The RTL and the layout are those of release 1.0, and the hand-off netlist, LEF, Liberty and SDC files are identical to its files.

Release 1.0
-----------

Release 1.0 was commit 9bf6f23. Its release run (``runs/release_1_0.rst``) ended SIGNOFF FAIL on the mutant score alone, 24 of 30.

Results by release
------------------

Release 1.6 figures are from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 0443bfd, which ran every project check, and from its release run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of a29f32f with the same layout (``runs/release_1_6.rst``), unless the row names another run. Release 1.5 figures are from its release run, ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ba9bfc0 (``runs/release_1_5.rst``), and from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of bd828c7, whose layout is the same (DEF a1f391ef), which ran every project check, unless the row names another run. Release 1.4 figures are from its release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of fecb01e (``runs/release_1_4.rst``), and from the clean-checkout run with the record on 4b817d4 and the ECO level's sign-off on the working build, whose ECO DEF is the same (``runs/functional_eco.rst``), unless the row names another run. Release 1.3 figures are from its release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit f455e10 (``runs/release_1_3.rst``, verdict lines in ``runs/signoff_verdict.txt``), and from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 1f3e707 with the same layout, which ran ``make clock-check``, ``make scan-shift`` and the other project checks (``runs/release_1_3.rst``), unless the row names another run. The figures of the clock tree against release 1.2 are compared in ``runs/gated_clock_tree.rst``. Release 1.2 figures are from its release run on 513a41b and its clean-checkout run on 45311f1 (``runs/release_1_2.rst``), and release 1.1 figures from its release run on aa0db6a (``runs/release_1_1.rst``).

.. list-table:: Releases 1.1 to 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (aa0db6a)
     - Release 1.2 (513a41b)
     - Release 1.3 (f455e10)
   * - clock, slow corner (1.08 V, 125 C)
     - 8.333 ns (120 MHz)
     - setup WNS +0.803 ns, TNS 0
     - setup WNS +0.922 ns, TNS 0, with 5% OCV and 250 ps uncertainty
     - setup WNS +0.924 ns, TNS 0
   * - hold, slow, typical and fast corners
     - 0, with 50 ps uncertainty; at least +0.064 ns at fast in both modes from release 1.3
     - WNS +0.218, +0.154, +0.064 ns
     - WNS +0.220, +0.130, +0.037 ns
     - WNS +0.122, +0.108, +0.070 ns, the same in both modes
   * - scan shift mode
     - 40 ns, both clocks
     - setup WNS +13.67 ns, hold +0.064 ns; all eight chains flush
     - setup WNS +14.20 ns, hold +0.037 ns; all eight chains flush, and a capture cycle holds a closed bank gate's bank (``make scan-shift``)
     - setup WNS +13.53 ns, hold +0.070 ns; all eight chains flush, and 73 capture cycles from workload states pass, with 243 of the 275 bank gates seen both open and closed (``make scan-shift``)
   * - port budgets
     - contone 3.3 ns, drop 4.2 ns, AXI4-Lite 7.5 ns, scan 10 ns
     - met; port-register skew 0.082 ns
     - met in the constraints and the slack check; port-register skew 0.084 ns
     - met in the constraints and the slack check; port-register skew 0.054 ns
   * - clock-pin slew at typical
     - 150 ps; clock skew at most 0.150 ns (goal of releases 1.3 to 1.5)
     - 90.8 ps; skew 0.143 ns, latency 1.715 ns
     - 78.2 ps; skew 0.234 ns, latency 2.172 ns
     - 65.3 ps; skew 0.136 ns, latency 1.928 ns
   * - every pin of both clock trees at typical (``make clock-check``)
     - 150 ps, with the slow corner reported
     - not judged
     - 0.257 ns at a tree-buffer input, 0.302 ns at slow (clock check on the final layout of 513a41b)
     - 0.142 ns at a tree-buffer input, 0.189 ns at slow
   * - skew between registers joined by a path, slow corner (``make clock-check``)
     - 0.150 ns
     - 0.143 ns over all registers (sign-off's clock skew)
     - -0.164 to +0.144 ns, 30 pairs over 0.150 ns
     - -0.117 to +0.119 ns, none over; -0.106 to +0.100 ns at fast
   * - mean clock insertion at slow
     - no higher than release 1.2's 2.01 ns
     - 1.715 ns (sign-off latency)
     - 2.172 ns (sign-off latency); 2.010 ns for ungated registers in ``runs/power_recovery.rst``
     - 1.928 ns (sign-off latency); gated and ungated ``clk_core`` registers 1.928 and 1.931 ns
   * - nets below a clock gate (``make clock-check``)
     - at most 200 um, the repeater spacing of the macro branches
     - not judged
     - 2,479 um, 157 nets over
     - 2,087 um below lane 0's gate, 156 nets over (150 ``clk_core``, 6 ``clk_axi``)
   * - hold buffers inserted by the flow
     - at most 1,000 from release 1.3
     - 840
     - 1,615
     - 972
   * - data transition, functional mode
     - 1.0 ns, an eighth of the period (from release 1.2)
     - 1.776 ns, no limit
     - 0.917 ns at the slow corner (``make worst-slew``)
     - 0.890 ns at the slow corner (``make worst-slew``)
   * - power on the workload at typical
     - at most 76.0 mW (release 1.2 goal, 15% below release 1.1), at most release 1.2's 64.25 mW for releases 1.3 and 1.4, at most 64.50 mW for release 1.5, and at most 66.0 mW for release 1.6
     - 89.49 mW
     - 64.25 mW, 28.2% below release 1.1 (``runs/power_recovery.rst``)
     - 63.96 mW, 28.5% below release 1.1 (``runs/gated_clock_tree.rst``)
   * - page rate
     - at least 118.8 Mpixel/s
     - 119.63 Mpixel/s
     - 119.63 Mpixel/s (``test=workload``)
     - 119.63 Mpixel/s (``test=workload``)
   * - outline
     - about 1.5:1 at 56% starting utilization, held from RTL freeze
     - core 2,642.88 x 1,765.26 um, 1.50:1, 55.9% (57.6% final)
     - the same core and die, memories and pins; 53.8% synthesized, 54.6% placed, 56.2% final
     - the same core and die, memories and pins; 56.0% final in the floorplan check
   * - pins by side, layers
     - contone and AXI4-Lite west, drop east, clocks and scan south; signals Metal1 to Metal5
     - floorplan check passes; no wire above Metal5, no TopMetal2 shape
     - all 330 signal pins where release 1.1 placed them; floorplan check passes; no wire above Metal5, no TopMetal2 shape
     - the pins of release 1.2, every LEF pin rectangle unchanged; floorplan check passes; no wire above Metal5, no TopMetal2 shape
   * - static IR drop
     - under 3% per rail
     - 0.092% on ``VDD``, 0.066% on ``VSS``
     - 0.053% on ``VDD``, 0.062% on ``VSS``, fed at assumed TopMetal2 crossings every 200 um; the block takes 1% of the 3%
     - 0.059% on ``VDD``, 0.071% on ``VSS``, fed at the same assumed TopMetal2 crossings
   * - DRC, LVS, routing, antennas
     - no violation, no waiver
     - 0 DRC markers, LVS clean, 0 router violations
     - 0 DRC markers with the kit's extra rules (862 rules), LVS clean, 0 router violations
     - 0 DRC markers with the kit's extra rules (862 rules), LVS clean, 0 router violations
   * - size
     - ceiling 1.5 x 62,000 logic cells
     - 56,705 logic cells (60,353 synthesized, 69,734 placed)
     - 46,509 logic cells (48,337 synthesized, 59,861 placed)
     - 46,509 logic cells (48,337 synthesized, 59,646 placed)
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 99.2% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20 on the draw of the gated RTL, no survivor in the gates
     - 27 of 30, 18 of 20, the same survivors
   * - sky130 reference stream equality
     - identical output streams
     - identical on all twelve runs
     - identical on all twelve runs, sky130 netlist at 85 MHz against the routed IHP netlist
     - identical on all twelve runs, sky130 netlist at 85 MHz against the routed IHP netlist
   * - kit cells only in wrappers
     - none outside ``rtl/ihp`` and ``rtl/sky130``
     - ``tests/check_kit_cells.sh`` passes
     - ``tests/check_kit_cells.sh`` passes, with 283 ``clock_gate`` wrappers
     - ``tests/check_kit_cells.sh`` passes, with 283 ``clock_gate`` wrappers
   * - die area, outline of RTL freeze
     - at most 4,702,400 um2
     - 4,702,369.6 um2
     - 4,702,369.6 um2 (2,652.48 x 1,772.82 um)
     - 4,702,369.6 um2 (2,652.48 x 1,772.82 um)
   * - hand-off views against sign-off
     - within 2% of the period
     - within 0.6 ps at every corner and mode
     - the hand-off netlist, SPEF and SDC timed alone give sign-off's setup and hold WNS within 0.7 ps at every corner and mode; LEF pins, netlist ports and GDS labels agree
     - the hand-off netlist, SPEF and SDC timed alone give sign-off's setup and hold WNS within 1.1 ps at every corner and mode; LEF pins, netlist ports and GDS labels agree, and the LEF's pins are release 1.2's
   * - ECO bounds (release 1.4)
     - no cell of release 1.3 moved or removed; at most 157 cells added and 419 nets rerouted, from the patch netlist (``doc/plan.rst``)
     - not applicable
     - not applicable
     - not applicable
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars: 30 checks pass, none open; every project check passes
     - SIGNOFF PASS with the release bars: 30 checks pass, none open; the clock check fails on the nets below gates and the views check on one arc, both listed

.. list-table:: Releases 1.4 to 1.6
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (fecb01e)
     - Release 1.5 (ba9bfc0)
     - Release 1.6 (a29f32f)
     - State
   * - clock, slow corner (1.08 V, 125 C)
     - 8.333 ns (120 MHz)
     - setup WNS +0.897 ns, TNS 0
     - setup WNS +0.997 ns, TNS 0
     - setup WNS +1.058 ns, TNS 0
     - closed
   * - hold, slow, typical and fast corners
     - 0, with 50 ps uncertainty; at least +0.064 ns at fast in both modes from release 1.3
     - WNS +0.120, +0.108, +0.069 ns, the same in both modes
     - WNS +0.179, +0.124, +0.071 ns
     - WNS +0.181, +0.128, +0.071 ns, the same in both modes
     - closed
   * - scan shift mode
     - 40 ns, both clocks
     - setup WNS +13.53 ns, hold +0.069 ns; all eight chains flush (chains 0 to 6 of 1,276 or 1,277 cells, chain 7 of 1,276), and 73 capture cycles pass, with 243 of the 275 bank gates seen both ways
     - setup WNS +14.31 ns, hold +0.071 ns; all eight chains flush and the captures pass, with the 198 spare flip-flops left out of the chains (``make scan-shift``)
     - setup WNS +14.16 ns, hold +0.071 ns; all eight chains flush (seven of 1,277 cells and one of 1,275) and 72 captures pass, with the 198 spare flip-flops tied low and outside the chains (``make scan-shift``)
     - closed; the 32 gates not seen both ways are listed by the check
   * - port budgets
     - contone 3.3 ns, drop 4.2 ns, AXI4-Lite 7.5 ns, scan 10 ns
     - met in the constraints and the slack check; port-register skew 0.064 ns
     - met in the constraints and the slack check; port-register skew 0.115 ns
     - met in the constraints and the slack check; port-register skew 0.137 ns
     - closed
   * - clock-pin slew at typical
     - 150 ps; clock skew at most 0.150 ns (goal of releases 1.3 to 1.5)
     - 89.5 ps; skew 0.136 ns, latency 1.929 ns
     - 64.0 ps; skew 0.214 ns, latency 1.699 ns
     - 78.8 ps; clock spread 0.229 ns, a figure with no goal; latency 1.723 ns
     - closed for the slew; the skew goal of 0.150 ns was missed by release 1.5 and leaves the goals from release 1.6, where the pairs below hold the tree (``doc/plan.rst``)
   * - every pin of both clock trees at typical (``make clock-check``)
     - 150 ps, with the slow corner reported
     - 0.142 ns at a tree-buffer input, 0.189 ns at slow; 0.089 ns at a new flip-flop's clock pin
     - 0.142 ns at a tree-buffer input, 0.230 ns at slow
     - 0.139 ns at a gate's clock pin, 0.217 ns at slow
     - closed
   * - skew between registers joined by a path, slow corner (``make clock-check``)
     - 0.150 ns
     - -0.117 to +0.118 ns, none over; -0.106 to +0.102 ns at fast
     - -0.131 to +0.162 ns, five pairs over, all from the register file
     - -0.141 to +0.141 ns, none over
     - closed for releases 1.3, 1.4 and 1.6; missed by release 1.5
   * - mean clock insertion at slow
     - no higher than release 1.2's 2.01 ns
     - 1.929 ns (sign-off latency)
     - 1.699 ns (sign-off latency)
     - 1.723 ns (sign-off latency); 1.724 and 1.686 ns for ``clk_core`` and ``clk_axi`` registers
     - closed
   * - nets below a clock gate (``make clock-check``)
     - at most 200 um, the repeater spacing of the macro branches
     - release 1.3's tree: 2,087 um, 156 nets over
     - one net of 203.9 um over 200 um, where release 1.4 had 156 up to 2,087 um; 658 gates
     - none over 200 um, the longest 172.4 um; 635 gates
     - closed for release 1.6; missed by releases 1.2 to 1.5 (one net of 203.9 um in release 1.5)
   * - hold buffers inserted by the flow
     - at most 1,000 from release 1.3
     - 974: release 1.3's 972 and 2 delay cells of the ECO
     - 880
     - 934
     - closed
   * - data transition, functional mode
     - 1.0 ns, an eighth of the period (from release 1.2)
     - 0.885 ns at the slow corner (``make worst-slew``)
     - 0.761 ns at the slow corner (``make worst-slew``)
     - 0.887 ns at the slow corner, at a gate copy's SCE pin (``make worst-slew``)
     - closed
   * - power on the workload at typical
     - at most 76.0 mW (release 1.2 goal, 15% below release 1.1), at most release 1.2's 64.25 mW for releases 1.3 and 1.4, at most 64.50 mW for release 1.5, and at most 66.0 mW for release 1.6
     - 64.09 mW
     - 67.83 mW, against release 1.5's goal of 64.50 mW
     - 65.24 mW, against release 1.6's goal of 66.0 mW, derived by class (``runs/closure_1_6.rst``)
     - closed for releases 1.1 to 1.4 and 1.6; missed by release 1.5
   * - page rate
     - at least 118.8 Mpixel/s
     - 119.63 Mpixel/s (``test=workload``)
     - 119.63 Mpixel/s (``test=workload``)
     - 119.63 Mpixel/s (``test=workload``)
     - closed
   * - outline
     - about 1.5:1 at 56% starting utilization, held from RTL freeze
     - release 1.3's core, die, memories and pins; 56.1% final in the floorplan check
     - release 1.4's core and die, memories and pins; 56.9% final, spare cells counted, decap and fill not
     - release 1.5's core and die, memories and pins; 56.9% final, spare cells counted, decap and fill not
     - closed; the utilization of release 1.2 and 1.3 falls below 56% in the held outline (design review PR-12)
   * - pins by side, layers
     - contone and AXI4-Lite west, drop east, clocks and scan south; signals Metal1 to Metal5
     - release 1.3's pins, every LEF pin rectangle unchanged; floorplan check passes; no wire above Metal5, no TopMetal2 shape
     - release 1.4's pins, every LEF pin rectangle unchanged; floorplan check passes; no wire above Metal5, no TopMetal2 shape
     - release 1.5's pins, every LEF pin rectangle unchanged; floorplan check passes; no wire above Metal5, no TopMetal2 shape
     - closed
   * - static IR drop
     - under 3% per rail
     - 0.059% on ``VDD``, 0.071% on ``VSS``
     - 0.12% on ``VDD``, 0.05% on ``VSS``
     - 0.067% on ``VDD``, 0.067% on ``VSS``
     - closed, see the integration notes
   * - DRC, LVS, routing, antennas
     - no violation, no waiver
     - 0 DRC markers with the kit's extra rules (862 rules), LVS clean, 0 router violations
     - no violation, no waiver, the kit's extra rules included in the record run
     - 0 DRC markers with the kit's extra rules (862 rules) in the record run, LVS clean, 0 router violations
     - closed
   * - size
     - ceiling 1.5 x 62,000 logic cells
     - 46,760 logic cells (48,493 synthesized, 59,788 placed)
     - 48,734 synthesized cells, 62,332 placed with 1,584 spare cells
     - 48,671 synthesized cells, 62,438 placed with 1,584 spare cells
     - closed; planned size of 31,000 corrected (``runs/first_synthesis.rst``)
   * - coverage
     - 90% of lines and branches
     - 100% of lines, 99.2% of branches on the patched RTL
     - 100% of lines, 99.3% of branches
     - 100% of lines, 99.3% of branches
     - closed
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - 27 of 30, 18 of 20 on the patched RTL, release 1.3's five survivors, none in the patched logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - closed
   * - sky130 reference stream equality
     - identical output streams
     - identical on all twelve runs, sky130 netlist of the patched RTL against the ECO's netlist
     - identical on all twelve runs, sky130 netlist of the same RTL against the routed IHP netlist
     - identical on all twelve runs, sky130 netlist of the same RTL against the routed IHP netlist
     - closed
   * - kit cells only in wrappers
     - none outside ``rtl/ihp`` and ``rtl/sky130``
     - ``tests/check_kit_cells.sh`` passes on the patched RTL
     - ``tests/check_kit_cells.sh`` passes, with 658 ``clock_gate`` wrappers
     - ``tests/check_kit_cells.sh`` passes, with 635 ``clock_gate`` wrappers
     - closed
   * - die area, outline of RTL freeze
     - at most 4,702,400 um2
     - 4,702,369.6 um2, release 1.3's outline
     - 4,702,369.6 um2, release 1.4's outline
     - 4,702,369.6 um2, release 1.5's outline
     - closed
   * - hand-off views against sign-off
     - within 2% of the period
     - within 1.3 ps at every corner and mode; LEF pins, netlist ports and GDS labels agree, and the LEF's pins are release 1.3's
     - within 1.2 ps at every corner and mode; the views check passes, every setup and hold arc within its 0.1 ps bar; LEF pins, netlist ports and GDS labels agree, and the LEF's pins are release 1.4's
     - within 0.1 ps at every corner and mode; the views check passes; LEF pins, netlist ports and GDS labels agree, and the LEF's pins are release 1.5's
     - closed; the views check's 0.1 ps bar is met in release 1.5 (shift mode now holds the 1.0 ns transition limit)
   * - ECO bounds (release 1.4)
     - no cell of release 1.3 moved or removed; at most 157 cells added and 419 nets rerouted, from the patch netlist (``doc/plan.rst``)
     - 0 moved, 0 removed, 142 added, 330 nets rerouted (sign-off's ``[frozen]`` check)
     - not applicable
     - not applicable
     - closed
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars on both levels: 31 checks pass on the ECO's level and 30 on release 1.3's, none open; the clock check fails on release 1.3's nets below gates and the views check on one arc (0.31 ps), both listed
     - SIGNOFF FAIL with the release bars on the power and clock-skew goals alone, 29 checks passing; the clock check fails on one net and five pairs, every other project check passes
     - SIGNOFF PASS with the release bars: 30 checks pass, none open; every project check passes, the kit's extra DRC rules included in the record run
     - closed for the sign-off command up to release 1.4 and for release 1.6, with two project checks open on 1.3 and 1.4; release 1.5 failed on two goals and the clock check

Checks against today's terms
----------------------------

Each release was judged by the checks as they stood at its release, and the checks have grown since: the clock check's limits on every tree pin, on the nets below a gate and on the skew of pairs joined by a path came with release 1.3, the views check's 0.1 ps bar with release 1.3's hand-off views, and the flow check's test of idle spare flip-flops with release 1.6. The table gives, for each release, what passed then and which of today's terms it fails or was not run on. Only a release that passes every term of today is signed off in the requirements' sense. Release 1.6 is the one release that does.

.. list-table::
   :header-rows: 1

   * - Release
     - Passed at its release
     - Today's terms that it fails
     - Today's terms not run on it
   * - 1.0 (9bf6f23)
     - SIGNOFF FAIL on the mutant score (24 of 30)
     - the mutant score; release 1.1's power and data transition
     - the clock check's tree-pin, gated-net and path-skew terms; the views check
   * - 1.1 (aa0db6a)
     - SIGNOFF PASS with the release bars, and every project check of its day
     - power (89.49 mW against 66.0 mW) and data transition (1.776 ns against 1.0 ns), both limits set later
     - the clock check's tree-pin, gated-net and path-skew terms; the views check
   * - 1.2 (513a41b)
     - SIGNOFF PASS with the release bars, and every project check of its day
     - the clock check (a tree pin at 0.257 ns, 157 nets below gates over 200 um, 30 pairs over 0.150 ns); hold at fast +0.037 ns against +0.064 ns; 1,615 hold buffers against 1,000; sign-off latency 2.172 ns against 2.01 ns
     - the views check's 0.1 ps bar
   * - 1.3 (f455e10)
     - SIGNOFF PASS with the release bars; the clock check and the views check failed and were listed
     - the clock check (156 nets below gates over 200 um) and one views-check arc
     - none
   * - 1.4 (fecb01e)
     - SIGNOFF PASS with the release bars on both levels; the clock check and the views check failed and were listed
     - release 1.3's clock check and one views-check arc
     - none
   * - 1.5 (ba9bfc0)
     - SIGNOFF FAIL on its power (67.83 mW against 64.50 mW) and clock-skew (0.214 ns) goals; every project check but the clock check
     - the clock check (one net of 203.9 um, five pairs up to 0.162 ns); power (67.83 mW against 66.0 mW)
     - none
   * - 1.6 (a29f32f)
     - SIGNOFF PASS with the release bars (30 checks, nothing pending), and every project check
     - none
     - none
