Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and recomputing its budgets. A second review of the plan followed on the same terms. Every case below held for the plan as it then stood, and the plan and the specification carry each fix. The last column names the test or run that covers the case, and its state.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Pixel 16 starts region r+1 in the pass in which pixel 15 dropped at the end of region r. Its drop variant counts that drop again, and the same happens after a line turnaround. Two variants cannot express a drop in another pass, which changes the sum but not the count.
     - high
     - The drop variant is (count plus one in the same pass, sum plus one), chosen by a drop in any pass. A pending flag is set only when the previous pixel is in the same region and line and entered the loop in the cycle before.
     - runs ``passes`` and ``random``, passing
   * - DR-2
     - At 36,000 instances five lanes come nearer the planned size, but the page rate then halves and the block has nine macros.
     - high
     - Six lanes stand unless the six-lane count exceeds 46,500 instances. An overrun below that corrects the planned size and the outline height.
     - first synthesis record (60,709 instances; six lanes kept for the page-rate goal)
   * - DR-3
     - A disabled ink's lane gates off with pixels left in its FIFO, holding ``s_axis_tready`` low or shifting the ink's plane on a later page.
     - high
     - After the drain at page start the unpacker neither writes nor waits on a disabled lane, and a lane closes its gate only with its FIFO empty.
     - run ``enables``, passing
   * - DR-4
     - An asynchronous reset edge just before a clock edge drops a beat that the source has recorded as sent, or cuts a mask write inside the macro's hold window.
     - high
     - Each reset is synchronized on assertion and release. Both clocks run during reset, and the minimum length covers the synchronizer and the slower clock.
     - runs ``resets`` and ``reset_phase``, passing, also from three random start states and in gate simulation
   * - DR-5
     - The spine's macros abut back to back, so their Metal2 shapes stand 0.05 um apart against a 0.21 um rule and NWell breaks NW.b.
     - high
     - The spine's rows stand at least 2 um apart under a placement blockage.
     - floorplan check (spine gap 5.22 um) and the kit's DRC, both passing
   * - DR-6
     - The configuration sampled at a page's first beat reaches pixels of the page before, and each lane's prefetch aims at the wrong line.
     - medium
     - The first beat is held until every lane and the packer have drained, then the configuration is sampled and the mask buffers dropped.
     - run ``backtoback``, passing
   * - DR-7
     - A tile word rewritten in two halves during a page reaches the lanes at different times.
     - medium
     - A mask write during a page completes with SLVERR and changes nothing. A page's first pixel waits for an accepted mask write.
     - run ``mask``, passing
   * - DR-8
     - A mask-window access during a core reset never completes, so software never releases the core.
     - medium
     - Mask-window accesses during core reset complete at once with SLVERR and read 0. The ordinary registers stay accessible.
     - run ``mask``, passing
   * - DR-9
     - Read data and mask words that arrive while a lane's gate is closed are lost. The IHP model hides the loss and the sky130 model does not, so the two netlists differ.
     - medium
     - The FIFO write side, the mask word buffer and the SRAM capture registers run on the ungated clock, and SRAM data is taken only in the cycle after a read.
     - run ``starve`` on both kits' netlists and the stream comparison, identical on all twelve runs
   * - DR-10
     - Gaps of 40 um between macros push the outline to 1.6:1, or utilization to 52.7% at 1.5:1.
     - medium
     - Edge-row gaps of about 15 um, one of at least 25 um in the south row for the clock and scan pins.
     - floorplan check on the final database (1.50:1 at 55.9%), passing
   * - DR-11
     - The locked cell limit of 62,000 lets the size check accept 93,000 logic cells.
     - medium
     - Not adopted. The locked figure is a ceiling against synthesis settings, and the planned size is held by the rule of DR-2 and reported against the measured count.
     - first synthesis record (56,869 logic cells against the size check's 93,000)
   * - DR-12
     - With the carry's 7/16 after the select the loop takes about 7.9 ns of 8.333 ns. The SRAM inputs need up to 1 ns of hold at the slow corner.
     - note
     - The four candidate carries are formed before the select. Each macro's clock pin is reached about 0.5 ns before the registers around it.
     - placed and signed-off timing (setup WNS 0.80 ns at the slow corner), SRAM clocks 0.40 to 0.55 ns ahead of their registers, 840 hold buffers
   * - R2-1
     - No port or register marks a page's last line, so a page has no defined end. A mask write during a pause after line 10 is either accepted, changing the rest of the page, or every later write is refused.
     - high
     - A ``HEIGHT`` register, sampled with the configuration, gives the lines of a page. A page is active from its first beat until its last line has drained.
     - run ``mask``, passing; it fails on a design whose page ends when the lanes drain mid-page
   * - R2-2
     - ``clk_axi`` arrives 200 ps after ``clk_core`` at the ports. A short path between the clocks, signed off at zero hold slack, then fails by 150 ps, and block sign-off cannot see it.
     - medium
     - The chip must deliver the two clock ports within 100 ps of each other. The constraints add that skew to the setup and hold uncertainty of every path between the clocks.
     - inter-clock uncertainty in both constraint files, and the integration notes
   * - R2-3
     - With every input registered, an output stage sees its sink's ready one cycle late, so it either repeats a beat or drops valid before the beat is accepted.
     - medium
     - ``m_axis_tready``, ``s_axi_bready`` and ``s_axi_rready`` load the output registers directly and are exempt from the rule.
     - protocol checks of the testbench under random back-pressure in every run, passing
   * - R2-4
     - ``rst_axi_n`` alone, for three ``clk_axi`` periods, ends while a mask read is still in the core. A new read issued right after takes the old data.
     - medium
     - The register file and the mask reader use a four-phase handshake. A register-file reset lowers the request, a request that is gone when its access ends gets no acknowledge, and a new request waits for the acknowledge to fall.
     - run ``reset_phase``, passing

Layout review
-------------

The routed block and its sign-off were reviewed on the same terms before hand-off, against what a chip team needs to take the block.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - The run records give the worst slack of the final layout but no path. A reader cannot tell which unit and stage bind, or how much margin a later change may take.
     - low
     - A record of the worst setup path at the slow corner and the worst hold paths at the fast corner in both modes, from the sign-off timing reports, with the unit, the largest stages and the first change the flow would make.
     - worst-path record of the clean-checkout sign-off run
   * - L-2
     - Both constraint files source a procedure of the sign-off installation by its machine path. A chip team without that installation cannot read them, so the block's port budgets are lost at hand-off.
     - medium
     - The hand-off SDC of each mode is written on the final layout with the reference registers written out, and stands alone.
     - hand-off timing in a fresh session with that SDC alone, at every corner and mode, against the sign-off run
   * - L-3
     - The IR-drop check held the supply along every TopMetal1 strap, which assumes a perfect chip grid and does not state the block's share of the 3% limit.
     - medium
     - Feed points where the chip's TopMetal2 straps are assumed to cross the block, in pairs every 200 um, and a share of 1% for the block in the integration notes.
     - sign-off ir check with those feed points (0.092% on ``VDD``)
   * - L-4
     - ``make signoff`` had only run on a build left from earlier runs, so a stage that depends on a file outside the repository, or on an old result, would not be seen.
     - medium
     - The whole sign-off is run from a fresh clone with an empty build folder before release.
     - clean-checkout sign-off run record

Interface review
----------------

The mutant check left two survivors that change what is seen at the ports, and the interface specification was reviewed again against the neighbors' needs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I-1
     - The specification gave neither the latency from a page's first contone beat to its first drop beats nor the number of beats that the block takes while the drop output is stalled. The DMA neighbor cannot size its buffering, the head formatter cannot plan its start, and a bench cannot check either. Mutant 9 (one input beat fewer before ``s_axis_tready`` stays low) and mutant 10 (the first page after a core reset about 14 cycles early) both comply with the old text.
     - medium
     - The section Latency and buffering of the interface specification gives both, derived from the stages, slots and depths of the design, for a page on an idle block, the first page after a core reset and a page that follows directly, and the integration notes repeat them for the chip team.
     - run ``latency``, which checks each figure exactly

Power review
------------

The power plan of release 1.2 changes the clocking, so it was reviewed on the same terms: once against the first candidate list, and once by a reviewer who had only the requirements and the plan. PR-1 to PR-4 come from the first review and PR-5 to PR-12 from the second.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - Sixteen scan flip-flops and about 130 um of wire on one ``sg13g2_slgcp_1`` load it with about 66 fF, which gives 0.28 ns of slew at typical and 0.41 ns at slow against the 150 ps limit, and a fanout of 16 against the clock nets' limit of 8. A gated bank left unbalanced clocks about 0.14 ns after its neighbours at the fast corner, where hold had 64 ps.
     - high
     - At most eight sinks on a gate or buffers behind it, and every gated branch balanced against the ungated sinks around it.
     - clock check (fanout, slew at every corner and mode, gated and ungated insertion delays) and fast-corner hold in sign-off
   * - PR-2
     - The pixel FIFO entries, mask words, page configurations, packer registers and error-line write word hold about 3,330 flip-flops, and stopping all of them saves at most about 14.9 mW net of the gates, under 20%.
     - high
     - The SRAM capture, delay and write-data registers join the candidates, and the goal is 15%, at most 76.0 mW.
     - power census and sign-off's power figure
   * - PR-3
     - A register-file load condition registered to ease its timing loads the register one ``clk_axi`` edge late, so a write and a read of the same address pending together read the old value.
     - medium
     - A gate's enable is the bank's own load condition, never delayed a cycle.
     - run ``registers``
   * - PR-4
     - With ``test_mode`` on the bank gates, every bank takes its raw D in capture, so a stuck enable passes every pattern.
     - medium
     - A bank gate's test enable is ``scan_en``. The lane, unpacker and packer gates keep ``test_mode``.
     - scan flush and the capture cycle of the scan simulation
   * - PR-5
     - The rule that hangs each memory's clock pin on the tree net nearest 0.5 ns ahead of its registers names no gated net as excluded. Every register beside an error line now sits behind a gate, and the capture bank's gate output lies nearer the target than its input, so a memory hung there would see only the edges of cycles with read data due and never take the first read.
     - medium
     - The flow already walks up from each neighbouring register to the last gate and considers only the nets above every gate. The plan now states it.
     - clock-tree stage memory report (every memory on a ``clk_core`` tree net above all gates) and the bench on the final netlist in sign-off
   * - PR-6
     - A FIFO entry fed straight from the pixel hop loses its hold multiplexer, and the two clocks now part above the bank gate, which adds about 20 ps of OCV pessimism at the fast corner, where hold had 64 ps.
     - low
     - Hold is repaired at the fast corner by the flow, and the hold buffers are counted in the run record.
     - fast-corner hold in sign-off, hold buffer count in the power recovery record
   * - PR-7
     - The gate rules of the plan say that every gate is closed after a reset until a page starts, but the mask reader's write-data gate passes the edges of a tile load made before the first page.
     - low
     - The rules apply to the lane, unpacker and packer gates. A bank gate passes exactly the edges on which its bank loads.
     - clock gating check, which loads the tile and writes every register before the first page
   * - PR-8
     - A bank behind the lane gate passes an edge only if the lane gate does, so a delivery as its enable does not protect it. A coverage answer arriving after the lane went idle would be lost if the coverage capture were behind the lane gate.
     - low
     - Every bank whose enable is a delivery from outside its lane hangs on the ungated clock, as it did in release 1.1. The plan lists them.
     - run ``starve`` on both netlists, clock gating check
   * - PR-9
     - The enable budget assumed one buffer level and register-launched enables. A page configuration of 79 flip-flops is three levels deep (0.85 ns of lead), the packer's output-beat enable holds ``m_axis_tready`` after its 4.2 ns input delay, and the register file's read-data enable starts in ``clk_core``.
     - low
     - The plan gives the lead by bank size and a budget row for each launch point.
     - setup and gating slack at the slow corner in sign-off
   * - PR-10
     - The lane, unpacker and packer gates take ``test_mode``, so a stuck enable of one of them passes every pattern, as PR-4 found for the bank gates.
     - low
     - Not adopted in release 1.2, which keeps these gates as release 1.1 has them. No ATPG patterns are delivered with the block, and the integration notes say so.
     - none
   * - PR-11
     - The workload's activity covers the whole run, set-up writes and the tile load included, in which a lane loads a pixel in 93% of the cycles, while the page itself runs at 0.99 pixel a cycle.
     - low
     - None needed: sign-off's power figure is taken on the locked workload run, the same run that measures the page rate. The census states its duty figures over the whole run.
     - power census
   * - PR-12
     - Removing 6,043 hold multiplexers lowers the cell area, so release 1.2's cells fill about 54% of the outline that was sized at 56%, below the starting utilization held high for die cost.
     - low
     - The outline of the RTL freeze is held, since the chip's floorplan, pins and memories are built around it, and the die area stays at the freeze's goal. The floorplan check holds the outline and reports the utilization.
     - floorplan check (53.8% synthesized, 54.6% placed, 56.2% routed)

Clock tree review
-----------------

The gated clock tree of release 1.3 changes the clocking, so it was reviewed on the same terms. R6-1 to R6-5 and CT-1 to CT-3 come from the diagnosis of release 1.2's tree (run record Gated clock tree), and CR-1 to CR-12 from a reviewer who had only the requirements and the plan. The pair trim and the hold touch that closed the last register pairs and fast-corner hold were added to the plan later and reviewed again on the same terms, which gave CR-13 to CR-17.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - A bank gate is not at its bank. Lane 3's coverage-tracker bank spans the lane band and the store side, so one gated level runs 570 um and three tree-buffer inputs reach 191 ps at typical.
     - medium
     - Each bank gate is placed at the mean place of its bank's registers before the tree is built, and the buffers of its branch reach the bank.
     - clock check (slew at every tree pin, length of every net below a gate)
   * - R6-2
     - Gated branches are not balanced against ungated sinks. Lane 3's code-group output launches 0.21 ns early behind two gates, the skew rose to 0.234 ns, the hold buffers doubled and fast-corner hold fell to 37 ps.
     - medium
     - The tree builder balances each branch with its gate stages, and the routed tree is balanced again on extracted wires. Hold is repaired on extracted wires only.
     - sign-off's skew and hold at the fast corner in both modes, hold-buffer count in the run record
   * - R6-3
     - The clock check was narrowed to register, memory and gate clock pins instead of the tree being fixed.
     - minor
     - The check judges every tree pin again, and its failing case shows a tree-buffer input over 150 ps failing.
     - ``make clock-check``, ``make clock-check-case``
   * - R6-4
     - The views check compares only the ports that sign-off lists at their registers, which leaves out ``s_axi_wvalid`` at slow and typical, and not the ``shift`` mode.
     - minor
     - Each port's Liberty arc is compared with the timer's own port path on the final layout, in both modes and at every corner, and ``shift`` views are delivered.
     - ``make handoff-check``, ``make handoff-check-case``
   * - R6-5
     - The scan capture cycle exercises 2 of the 275 bank gates.
     - minor
     - The scan simulation captures 73 states of the workload taken from the RTL run and compares every predictable flip-flop with the RTL's next state.
     - ``make scan-shift``, ``make scan-capture-case``
   * - CT-1
     - ``sg13g2_slgcp_1`` has the drive of a size-1 cell. Its slew reaches 150 ps at about 35 fF at typical and 21 fF at slow, so eight clock pins and 100 um of wire give about 162 ps at typical and 253 ps at slow.
     - high
     - A gate drives only the first buffers of its branch or a few clock pins on a short net, and the slew at its output is judged with every tree pin.
     - clock check (slew at every gate output and buffer input at every corner, gate fanout)
   * - CT-2
     - A gate copied in the layout is a latch that the frozen RTL does not have, which equivalence, the clock-gating check and the scan simulation never see. An SRAM capture bank spans 763 um of macro edge, so a copy per cluster would add about 63 latches.
     - medium
     - The tree builder copies no gate, and the final netlist holds exactly the RTL's gates.
     - equivalence of the final netlist, gate count of the clock check
   * - CT-3
     - A bank gate behind a lane gate adds a gate stage and its buffer at the slow corner, so release 1.1's 1.6 ns of insertion cannot hold, and a gate slows about 2.1 times from fast to slow against 1.9 for a buffer, so a branch balanced at slow arrives early at fast.
     - medium
     - Insertion is set from a trial tree, every gate stage is counted in balancing, skew is reported at fast as well, and ``clk_axi``'s root delay is matched again.
     - latency of the trial tree by unit and by gates in series at slow and fast (run record), hold at the fast corner in both modes
   * - CR-1
     - The slew target is stated at the typical corner, while the requirements measure a clock-path slew limit of the constraints at every corner and ask the tree to meet it at the slow one. A leaf at 0.160 ns at slow passes the routed balance's upsizing rule.
     - high
     - Not adopted as stated. The constraints set no clock-path transition limit, so that requirement does not bind; the 150 ps is sign-off's clock-pin target, judged at the typical corner. The clock check judges every tree pin against it at typical and reports the slow and fast figures beside it, and the routed balance upsizes any tree buffer whose loads see over 0.165 ns at slow.
     - clock check at every corner and mode
   * - CR-2
     - The plan does not say that both clock ports run the same 25 MHz clock in ``shift``. With ``clk_axi`` divided, chain 7's ``clk_axi`` part would shift every other cycle and lose every other bit. The lockup latch's clock is not given.
     - high
     - The plan now states both clock ports at 25 MHz from one source in ``shift``, as the integration notes and the ``shift`` constraints have it, and the lockup latch on ``clk_core``.
     - scan shift simulation (flush of chain 7), ``shift`` timing in sign-off
   * - CR-3
     - The plan gave three gate delays (0.19 ns with its buffer, 0.25 ns alone plus 0.2 ns a buffer level, and about 0.40 ns implied by the fast-corner rule), and with the larger ones the stages sum to 2.40 ns against the 2.01 ns insertion limit.
     - medium
     - One set of figures, read from release 1.2's routed tree at slow and fast, replaces them, and the insertion budget is restated from the trial tree.
     - gated tree report (gate and first-buffer delays, arrival by gates in series), sign-off's clock latency
   * - CR-4
     - Slowing leaves after routing can break slew where a leaf's buffer is made smaller, moves the ``clk_core`` mean against ``clk_axi``, and moves the macro leads and the gate enables' timing.
     - medium
     - Smaller leaf buffers were tried and dropped, so a leaf is slowed only by a delay cell ahead of it, and its own load is unchanged. Each clock is balanced against its own latest register. The macro leads, slews, the trees' mean arrivals and the enable slacks are read on the final layout.
     - clock check (memory lead, slew, trees apart), gated tree report (enable slack), sign-off
   * - CR-5
     - The routed balance aims at 0.11 ns on nominal extraction, and sign-off's slow corner has 12% more wire capacitance, which uses up the headroom on long branches.
     - medium
     - The balance reads its slow arrivals on the extraction scaled by 12% in capacitance, as sign-off's slow corner, and the skew is sign-off's figure.
     - sign-off's clock skew
   * - CR-6
     - Port budgets hold only if the outside registers are clocked at the block's mean arrival; no minimum delays or insertion figures are given to the chip team.
     - medium
     - No change. Sign-off and the flow count the port budgets from the tree's mean arrival, port registers are held within 300 ps of it, and the integration notes give the insertion delay at every corner.
     - sign-off's port budgets and port skew, integration notes
   * - CR-7
     - A one-cycle acknowledge from ``clk_core`` into the register file's ``clk_axi`` read-data gate is lost when it falls between two ``clk_axi`` edges.
     - medium
     - Not a fault: the mask reader holds its acknowledge until the ``clk_axi`` request drops, a full handshake, and the read-data gate's enable is that held acknowledge.
     - testbench mask reads, crossing check
   * - CR-8
     - The ``m_axis_tready`` enable budget used the lead of an eight-register bank, while the output beat has 67 registers, which leaves about 2.83 ns, not 3.2 ns.
     - minor
     - The enable budget is restated from the setup slack of every gate's enable on the final layout.
     - gated tree report (enable setup slack at slow), sign-off's gating checks
   * - CR-9
     - The paths from ``clk_axi`` registers into the lanes' page configuration need 0.25 to 0.30 ns of data delay for hold, and their hold multiplexers were removed.
     - minor
     - Counted: they are the largest class of hold buffers in the run record.
     - hold buffers by kind (run record)
   * - CR-10
     - A bank gate behind a closed lane gate sees no edge during reset, so its reset value never loads in a two-state simulation.
     - minor
     - No change to the frozen RTL. Those registers are loaded in the page-start cycle, when every lane gate is open, before they are used, and sign-off's two-state bench passes.
     - sign-off's bench
   * - CR-11
     - ``test_mode`` opens the unit gates in capture, so a stuck unit-gate enable passes scan test.
     - minor
     - No change, as PR-10: the frozen RTL keeps ``test_mode`` on the unit gates.
     - none
   * - CR-12
     - The sink counts do not reconcile with the chain lengths.
     - minor
     - The counts are taken from the netlist: 9,642 ``clk_core`` register and latch clock pins and 10 macro clock pins, 552 ``clk_axi`` registers.
     - clock check (sinks reached)
   * - CR-13
     - The leaf step and the pair trim pick a pair's early end for a delay cell. A memory is clocked 0.9 ns ahead of its capture registers by design, and a gate ahead of its bank, so a delay cell there would take the lead away and the memories' input hold would need about 730 hold buffers.
     - high
     - Neither step takes a memory or a clock gate. The leaves are those that drive register clock pins, and the pairs leave out paths from and to memories and gates; the plan now says so. Their lead is judged by the macro-lead row and the enable budget.
     - clock check (memory lead 0.649 to 0.952 ns at slow, judged from 0.35 to 1.05 ns), enable setup slack in the run record, hold-buffer count
   * - CR-14
     - A tree buffer whose loads see 0.160 ns at slow stays under the 0.165 ns resize trigger, ``sg13g2_slgcp_1`` reaches 150 ps at 21 fF at slow, and the root move and the delay cells come after the resize pass with no slew read after them.
     - medium
     - The 150 ps limit is the specification's at the typical corner, with the slow figure reported, so a pin at 0.160 ns at slow is within it. The slew after the last step is judged by the clock check on the final layout at every tree pin.
     - clock check on the final layout (worst tree pin 0.142 ns at typical, 0.189 ns at slow reported), sign-off's clock slew
   * - CR-15
     - The drop-output budget of 3.9 ns inside the block leaves out the 2.0 ns of insertion, so a 2.5 ns path from the last register would fit the plan and miss sign-off by about 1 ns.
     - medium
     - No change to the constraints, which set every external delay at the clock's mean arrival at the port registers, so the insertion is not part of the budget. The plan's budgets now say so.
     - sign-off's port budgets, port-register skew (0.054 ns at slow)
   * - CR-16
     - The ``clk_axi`` root move chooses its size change by the pairs alone, so it could take the mean arrivals 0.11 ns apart against the 50 ps row, or the ``clk_axi`` mean over the 2.01 ns cap.
     - minor
     - The root move keeps only a size change that leaves the two mean arrivals within 50 ps. In release 1.3 it leaves them 0.007 ns apart in the balance's own timing.
     - balance log, clock check (trees 0.014 ns apart at slow, mean insertion 1.928 and 1.915 ns)
   * - CR-17
     - The plan put 722 ``clk_core`` flip-flops on chain 7, so one of the 9,641 would be on no chain.
     - minor
     - The count was wrong in the plan. Chain 7 holds 723 ``clk_core`` flip-flops, and every one of the 10,193 scan flip-flops is on a chain.
     - final check (10,193 of 10,193 scan cells in chains), ``make scan-shift``

Functional ECO review
---------------------

Release 1.4 changes the function, so its plan was reviewed on the same terms. E-1 to E-4 were found while the ECO was planned, and ER-1 to ER-10 come from a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - A W1C clear lasts a ``clk_axi`` cycle, two core cycles, so a set at the first core edge is cleared again at the second. This loses a framing fault in release 1.3 and would lose a page end in ``PAGE_DONE`` if it copied the scheme.
     - high
     - The unpacker turns each clear into a one-core-cycle pulse with a flip-flop on the ungated core clock that holds the clear's value of the previous cycle. The register file's reset holds both bits at 0 for as long as it lasts, apart from the pulses, since a pulse made from the reset too would clear once and let a set through during a long reset.
     - runs ``latency``, ``resets`` and ``reset_phase``, passing, and failing on release 1.3's RTL (``runs/eco_bench_on_release_1_3.txt``)
   * - E-2
     - Copying the whole next-state cone of a changed read-data bit places its slice of the read multiplexer again, about 300 cells and 288 nets for a change of about 100 cells, in the crowded west end behind the AXI4-Lite pins.
     - medium
     - A changed register keeps release 1.3's cone, and a selector ahead of its D pin, driven from existing signals, gives the new cases their values. Only new registers' cones are copied.
     - ``[frozen]`` figures within the bounds (142 cells added, 330 nets rerouted), ``make eco-equivalence`` and sign-off's equivalence, passing
   * - E-3
     - A wrap of ``PAGE_COUNT`` from the ports takes 65,536 pages, over fifty times the workload run.
     - medium
     - The bench reaches the wrap in a short run, and a full wrap from the ports runs once on the RTL outside CI, with its record.
     - ``make eco-count-wrap``, passing (939 and 263,411 core cycles)
   * - E-4
     - A scan shift only through the chain that gained flip-flops misses a reconnection onto a scan input elsewhere.
     - minor
     - The scan shift runs through all eight chains of the ECO netlist.
     - ``make scan-shift`` on the ECO netlist, passing through all eight chains
   * - ER-1
     - Read as holding the bit alone, the ``FRAME_ERR`` selector would lose a framing fault at the second core edge of the clear's ``clk_axi`` cycle.
     - high
     - No change to the logic: the selector ORs the held bit into release 1.3's next state, which already takes a set, and ANDs the result with the register file's running state. The plan now gives the selector as a formula, and the ECO's proof compares it with the patched RTL.
     - ``make eco-equivalence``, run ``latency``, passing
   * - ER-2
     - The nearest leaf with room may be one that the tree clocks early (a memory's or a gate's branch), or one far from the flip-flop, and the added load delays the leaf's other sinks.
     - high
     - A leaf drives register clock pins alone, so memory and gate branches are never taken. Each new flip-flop is placed three quarters of the way from its data pins to its leaf buffer, which keeps the added branch short, and the counts include the flip-flops already promised to a leaf.
     - clock check on the ECO layout (pairs -0.117 to +0.118 ns at slow), sign-off's skew 0.136 ns and hold +0.069 ns, passing
   * - ER-3
     - The reset and scan-enable nets of the nearest flip-flop may already carry eight loads, and the 16 count bits placed together would add up to 16 more to one net.
     - medium
     - Each new flip-flop takes the nearest net of the same reset or scan-enable tree that drives fewer than eight loads, counting those already joined.
     - sign-off's electrical and slack checks, passing; at most 8 loads on every reset and scan-enable net joined
   * - ER-4
     - The plan did not say which clock ``PAGE_DONE``, ``page_started`` and the count run on. A bit on the unpacker's gated clock would miss a clear that comes while no page is active.
     - medium
     - Every new ``clk_core`` flip-flop, and ``FRAME_ERR``, runs on the ungated core clock.
     - runs ``registers`` and ``resets``, passing
   * - ER-5
     - Taking bit 2 of the write-data register for the ``PAGE_DONE`` clear would clear it on a write whose strobe leaves byte 0 unwritten.
     - medium
     - The clear takes strobe 0 with the bit, as the merge does, and the specification's W1C rule applies the strobes.
     - run ``registers`` (strobes 1100, 0010, 0001, 1110), ``make eco-equivalence``, passing
   * - ER-6
     - The plan counted fill cells in ``cells_added`` and ``cells_removed`` at two a cell, where a gap may take up to three on each side.
     - medium
     - Sign-off's ``[frozen]`` figures leave fill cells out, so the bounds count the patch and the repair alone. ``cells_removed`` is 0, since the ECO removes no logic cell.
     - ``[frozen]`` figures: 142 added, 0 removed, 0 moved
   * - ER-7
     - The ``nets_rerouted`` bound left out the clock, reset, scan-enable and scan nets of each new flip-flop, the nets that the patch reads, and the nets that the router moves around the new ones.
     - medium
     - The bound is derived from the nets that the patch's cells and joins touch, with half as many again for nets that the router moves beside them and two for each repair cell.
     - ``[frozen]`` figures: 330 nets rerouted against 419
   * - ER-8
     - A new cell placed under an existing Metal1 or Metal2 wire would short to it or lose pin access, and that wire is not ripped up.
     - medium
     - The router's detailed routing checks every wire of the region it reroutes and ends with no violation, and sign-off's DRC and LVS read the whole layout.
     - 0 router violations after each ECO step, sign-off's DRC with the kit's extra rules and LVS, passing
   * - ER-9
     - Clock-tree slew was to be judged at the typical corner alone, and the ECO adds load to leaves.
     - medium
     - The clock check reads every tree pin at every corner and mode on the ECO layout. The 150 ps limit is the specification's at the typical corner, with the slow figure reported, as for release 1.3.
     - clock check on the ECO layout: every tree pin within 0.142 ns at typical (0.189 ns at slow), passing but for release 1.3's long gated nets
   * - ER-10
     - Stitching all 20 new ``clk_core`` flip-flops into the nearest chain would leave it 20 longer than the others, against release 1.3's balance within one.
     - minor
     - The new ``clk_core`` flip-flops are spread in groups of three and two over chains 0 to 6, each ahead of the nearest flip-flop of its chain, which keeps those chains within one of each other.
     - final check (chains 0 to 6 of 1,276 and 1,277 cells), ``make scan-shift``, passing

Next full build review
----------------------

Release 1.5 changes the clock architecture, so its plan was reviewed on the same terms. B-1 to B-5 were found while the plan was drawn, and R-1 to R-9 come from a reviewer who had only the requirements and the plan. The states are those of the runs named in the run record of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B-1
     - The split moves clock load from gated nets onto the ungated tree, which switches every cycle, against 0.16 mW of headroom under release 1.2's goal.
     - high
     - The goal of release 1.5 is 64.50 mW, release 1.4's figure with the trunks that the split moves. The split was costed on a trial tree before the full run. It came to 375 more gates, not the 49 of the estimate, because a gate per unit still left nets over 200 um and the quantizer, tracker and edge banks needed copies by group and by slice.
     - sign-off's power on the trial tree (66.11 mW) and on the final layout (67.83 mW), failing against 64.50 mW and listed in ``signoff/pending``
   * - B-2
     - One gate for a lane's band still reaches about 690 um from its middle.
     - high
     - A lane has 37 copies of its gate (7 in the lane, 23 in the quantizer, 7 in the coverage tracker), each for a unit or a group of registers placed together, and global placement weighs each gate's net 16 times, so that a gate's registers stay together.
     - clock check on the final layout: one net below a gate over 200 um (203.9 um, listed in ``signoff/pending``) where release 1.4 had 156, and ``clk_core`` registers reached at 1.600 to 1.814 ns against the 2.01 ns ceiling
   * - B-3
     - One spare flip-flop a group leaves too few spares where release 1.4's change landed.
     - medium
     - Two flip-flops and an XOR2 in every group, and a grid of about 150 um in the west and east gaps.
     - run record: 99 groups, 12 in the west gap, 6 in the east gap, 81 over the core, no row site farther than 143 um from a group
   * - B-4
     - Spare cells are not in the synthesized netlist, and spare flip-flops with their clocks tied low are registers with no clock.
     - medium
     - On a placed trial, sign-off's logic and timing groups took the spares as drawn, but the flow check reported the 198 spare clock pins as unclocked, scan stitching stopped on them and the clock balance stopped on a register with no clock. The spares were changed, not the checks: each spare flip-flop takes its clock from the nearest leaf of the ungated tree, its power is counted (1.22 mW on the workload), and the balance leaves it out of its aims. The scan stitching and the scan checks leave ``spare_*`` out of the chains, as the plan draws them.
     - flow check in CI, sign-off's logic and timing groups, ``make scan-shift``, passing
   * - B-5
     - A lane's enable reaches copies far from its logic.
     - medium
     - The enable budget is read at every gate from the gating check on the final layout, the copies farthest from the register that launches their enable first.
     - ``make enable-budget``: the least slack 1.599 ns over 658 gates, and lane 0's code-grouper copy, 2,161 um from the register that launches its enable, 2.303 ns
   * - R-1
     - Clock-tree slew is judged at the typical corner only, and a gate output sized by the typical rule can pass 150 ps at the slow corner.
     - high
     - No change to the limit, which is the specification's 150 ps at the typical corner. The clock check reads every pin of both trees at every corner and mode on the final layout, and the slow figure is reported, as for releases 1.3 and 1.4.
     - clock check on the final layout: every tree pin within 0.142 ns at the typical corner (0.230 ns at the slow corner, reported), passing
   * - R-2
     - One buffer and one leaf level below a gate reach at most 64 clock pins, and the output beat's bank holds more.
     - medium
     - The tree builder adds a level below a gate where its bank needs one, and the clock check holds every net below a gate within 200 um whatever the depth. The placement trial counted register spread, and the nets themselves are judged on the final layout.
     - clock check on the final layout: at most eight loads on every clock net, passing, and the nets below gates as for B-2
   * - R-3
     - The power goal does not count the split's own cost: about 326 new sinks on the ungated tree, the gates' own power, the wide rule's capacitance and clocked spare flip-flops.
     - medium
     - Agreed. The run record gives the power by class against release 1.4's. The goal is kept at 64.50 mW and is missed, so it stays in ``signoff/pending`` with its figure and cause.
     - sign-off's power on the final layout, failing (67.83 mW)
   * - R-4
     - The spare flip-flops fail a check whichever clock choice is made.
     - medium
     - As B-4: clocks from the nearest ungated leaf, power counted, and the spares left out of the scan chains by name.
     - flow check, ``make scan-shift``, sign-off's logic and timing groups, passing
   * - R-5
     - More gated branches shorten the recurrence's common clock path, cross scan links between branches, and the hold thresholds were set on release 1.2's tree.
     - medium
     - No change to the tree's structure. The recurrence paths are read at sign-off's slow corner, and the hold repair's last touch takes endpoints under 0.080 ns, 5 ps more than before, since the memory inputs read 12 ps worse at sign-off on a trial.
     - sign-off's setup (+0.997 ns) and hold (+0.071 ns) in both modes, hold buffers 880 against 1,000, ``make scan-shift``
   * - R-6
     - Hand-off compatibility covers the floorplan but not the clock timing, since the port budgets count from the mean arrival and the insertion moves.
     - medium
     - The hand-off views carry the new arrivals, and the integration notes give the mean insertion against release 1.4's, so that the chip balances its clocks to them.
     - integration notes, hand-off views check and timing, passing
   * - R-7
     - The split's proof holds ``scan_en`` at 0 and leaves the copies' test enables and reset terms unproven.
     - low
     - The clock-gating check judges every copy's enable against its unit's rule or its bank's load, in reset too, and the scan capture check counts every copy in capture. A mutant that only opens a copy is left to the clock-gating check.
     - ``make split-equivalence``, ``make clock-gating``, ``make scan-shift``, passing
   * - R-8
     - Decap placed before the repairs after routing takes the sites that the repairs need.
     - low
     - Decap is placed before detailed routing, since placed after it the cells met routed metal, but it fills at most 18 sites of a gap outwards from a clock gate, a clock driver or a lane cell, and the rest of each gap stays free. The hold repair lays plain fill for its routed rounds and takes it out before its last touch. Decap cells are written to the DEF, the GDS and the netlist that LVS reads.
     - router with no violation, 880 hold buffers against 1,000, sign-off's DRC with the kit's extra rules and LVS on the final layout (run record Release 1.5)
   * - R-9
     - Five lane copies a lane drive only a page-configuration gate and pass nothing that the gate below would not.
     - low
     - No change. Each configuration gate sits behind a copy of its lane's gate as it sat behind the lane gate, so that in reset and in test mode it passes exactly the edges that it passed before. The 30 copies cost about 0.2 mW, which the run record counts.
     - ``make split-equivalence``, ``make clock-gating``, passing

Closure plan of release 1.6
---------------------------

Release 1.6 changes the clock architecture again, so its plan was reviewed on the same terms. S-1 to S-5 were found before the plan was drawn, four by a reviewer and one by reading release 1.5's README against its own table, and T-1 to T-10 come from a reviewer who had only the requirements and the plan. The states are those of the runs named in the run record of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - The first draft of the power goal was built up from release 1.4's figure. Worked down from release 1.5's 67.83 mW, which already holds the decap, it came to 66.15 mW before any other change, and 0.36 mW of release 1.5's total had no line.
     - high
     - The goal is derived by class from release 1.5's final layout, and the run record gives the table, with decap leakage on a line of its own.
     - sign-off's power on the final layout against 66.0 mW, with the class table in the run record
   * - S-2
     - Closing the global skew by padding took release 1.5 to 0.146 ns with 2,264 delay cells and 2.13 mW more, and no path gained slack.
     - high
     - The global skew leaves the goals and stays a figure, the balance's padding toward the latest registers is dropped, and every pair joined by a path is held to 0.150 ns by the clock check. The registers in the latest 1% are listed with their cause.
     - the clock check's path-skew rule on the final layout, hold at the fast corner in both modes, the hold-buffer count and sign-off's port skew
   * - S-3
     - Copies merged on a placement of release 1.5's netlist, where each copy gathers its own registers, inherit the split chosen at weight 1, and a merge that fits at exactly 200 um can end over it.
     - medium
     - The copies are chosen from a placement of the per-unit split at weight 16, merged only within 180 um in every lane, and the new netlist's tree is checked on the global-route database before detailed routing.
     - the clock check on the final layout (no net below a gate over 200 um) and the count of copies against the power goal
   * - S-4
     - Leaves are built to eight loads, so the nearest leaf of a spare flip-flop can be full, of the other clock or behind another unit's gate.
     - medium
     - The fix rule (a leaf of the same clock and gate with fewer than eight loads, then the block timed again) is in the integration notes, and the run record gives each group's distance to the nearest such leaf of each clock and below a gate.
     - ``make spare-leaves`` on the final layout; the integration notes
   * - S-5
     - The README called releases 1.1 and 1.2 signed off, while its own table gave release 1.2 a tree pin of 0.257 ns and 157 nets below gates over 200 um, the terms that the clock check holds from release 1.3 on.
     - medium
     - The README says which checks each release passed as they stood at its release, and which of today's terms it fails or was not run on. From release 1.7 the release notes hold that statement (section Checks against today's terms).
     - the release notes' statement, read against their table
   * - T-1
     - Release 1.6 raises the power goal from 64.50 to 66.0 mW and drops the global skew goal that release 1.5 missed, which reads as a relaxed target, and the plan's clock-tree budget still gives 0.150 ns over all registers of a clock.
     - high
     - Not adopted as a change of goals: both follow S-1 and S-2, the first a goal derived again by class from the measured build and the second replaced by the path-skew rule that the tree actually needs. Release 1.5's misses stay on record against release 1.5 in the README, and from release 1.7 in the release notes. The clock-tree budget now gives the global spread as a figure from release 1.6 on.
     - the plan's budget table, the README's table of targets and the release notes' results by release
   * - T-2
     - Release 1.5 found that tied spare clocks stopped scan stitching and the balance, and only the flow check is changed.
     - high
     - A full flow with tied spares was run before the change was kept: stitching, the tree, the balance, hold repair, the final stage, the flow check in both modes, the scan shift simulation and equivalence all ran, and only the clock check needed to leave idle spares out.
     - ``make flow-ci`` in CI (the flow check, its cases and the early sign-off run), ``make scan-shift``, the clock check, sign-off on the final layout
   * - T-3
     - The classes that the plan keeps come to 64.27 mW with the hold buffers, not 64.08 mW, so the share left to the gates is 1.73 mW, and the saving of the dropped padding is assumed.
     - medium
     - Agreed. The plan gives 64.27 mW and 1.73 mW, and the power is measured by class on the final layout with the balance and hold cells apart: the balance places 25 delay cells where release 1.5 placed 875.
     - ``make power-classes`` on the final layout (65.24 mW)
   * - T-4
     - The fix rule for a spare flip-flop connects its clock only, so a used spare keeps its reset inactive and stays out of the scan chains, and the scan checks leave it out by name.
     - medium
     - The integration notes' rule also takes the reset and scan enable from the nearest nets of their trees with fewer than eight loads, stitches the flop into the nearest chain of its clock, and renames it out of ``spare_``, so that every check counts it again. The spare-leaf table gives the nearest gated leaf with its gate for each group, not every gate within 200 um.
     - the integration notes; no metal fix with a spare was run
   * - T-5
     - Nothing stops the flow when a gate still spreads over 180 um after the second placement, and the nets are checked only at global route.
     - medium
     - No flow stop at 180 um, which is a placement aim and not the rule. The flow prints the gates still over it after the second pass, and the clock check judges every net below a gate on the final layout, after the balance and hold repair.
     - the clock check on the final layout (longest net below a gate 172.4 um)
   * - T-6
     - A weight of 64 pulls registers away from their data logic, and the lane recurrence has little slack.
     - medium
     - Measured. On one netlist the placement estimate gave 0.87 ns without the second pass and 0.53 ns with it, but seeds alone moved it from 0.07 to 0.86 ns, and the flow without it left over 160 pairs over 0.150 ns and a 424 um net below a gate in the final layout. The setup repair at global route aims at 0.9 ns.
     - sign-off's setup at the slow corner on the final layout (+1.058 ns)
   * - T-7
     - With the padding gone, the registers around each memory arrive earlier and its clock lead shrinks, while the inputs need up to 0.39 ns of hold at the fast corner.
     - medium
     - The lead is still set on placement estimates and judged by the clock check between 0.35 and 1.05 ns at the slow corner; hold at the memory inputs is in sign-off's slack at the fast corner in both modes.
     - the clock check's lead rows and sign-off's hold on the final layout (+0.071 ns)
   * - T-8
     - The balance's slew step acts only above 0.165 ns at the slow corner, and the specification's limit is read only at the typical one.
     - medium
     - No change to the limit, which is the specification's 150 ps at the typical corner. The clock check reads every pin of both trees at every corner and mode, and fails on any pin over 150 ps at the typical corner.
     - the clock check on the final layout, passing at every corner and mode
   * - T-9
     - Pricing Metal2 and Metal5 at three times the width and spacing crowds the pins of the trunk cells, and moving trunk wire from default-width Metal2 and Metal5 to double-width Metal3 and Metal4 changes the tree's delays.
     - low
     - The router finished with no violation, and DRC with the kit's extra rules judges the final layout. The delays are read on the extracted tree, not on sheet resistance: mean ``clk_core`` insertion 1.72 ns against release 1.5's 1.70 ns.
     - the router's report, sign-off's DRC and the clock check on the final layout, and the wire by rule and layer in the run record
   * - T-10
     - The balance's wire model is calibrated on the five pairs of release 1.5, which the dropped padding may no longer make critical.
     - low
     - The readings were compared over all 3,818 clock nets and all 25,970 pairs of release 1.5's routed tree, not only the five, and agree to 0.01 ps once the balance extracts as sign-off does.
     - the balance trial in the run record, and the clock check on the final layout

Speed grade plan of release 1.7
-------------------------------

Release 1.7 signs off a 140 MHz grade on the same layout as the 120 MHz grade, which changes every budget and constraint that the period sets, so its plan was reviewed on the same terms. One reviewer who had only the requirements and the plan read it, hunting the budgets and the definitions of the modes and limits at the 140 MHz grade. G-1 to G-4 are that reviewer's findings, and G-5 to G-7 come from its lesser points, which the plan took in. The plan with those fixes then went to a second reviewer on the same terms, whose findings are SG-1 to SG-6.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - The record check lets a figure move by 2% of the period, 0.143 ns at 7.143 ns. With a setup target of +0.10 ns, a record run at +0.12 ns and a rebuild 0.13 ns lower read -0.01 ns, which the record check passes and sign-off's setup goal fails. No record gives 0.10 ns as a spread.
     - high
     - The 140 MHz setup target is +0.15 ns, the tolerance rounded up. Release 1.6's worst path would keep -0.132 ns at 7.143 ns, so the layout must gain about 0.28 ns on it.
     - sign-off's setup goal on the 140 MHz level and the record check on a clean rebuild (run: +0.334 ns)
   * - G-2
     - The RTL fallback for the recurrence offered no option that meets its own conditions. The compares already run against threshold gaps formed in stage A (``a_gaps``), the carry needs all of its 9 signed bits (-224 to +223), and a one-hot pass index changes a register, which the proof that pairs registers by name cannot show equal to release 1.6.
     - high
     - Layout fixes come first: sizing, the placement of stage C, and slow nets such as release 1.1's ``xor2_1`` on 109 fF with a 1.40 ns transition. An RTL change may add or re-encode registers inside a lane with no added latency and no change at a port, a register-file field or a port cycle. It is proved by a sequential equivalence that does not pair registers, or with a register map that the proof states, and then runs the full testbench, mutants, coverage and the sky130 reference.
     - sign-off of both levels (run); sizing closed the recurrence, so no RTL change and no such equivalence was made
   * - G-3
     - At 7.143 ns a read of a 512x64 macro (6.6 ns clock to output at the slow corner, 6.93 ns with OCV, 0.25 ns of uncertainty and about 0.3 ns of flip-flop setup) keeps about -0.34 ns with no clock lead. A lead of 0.35 ns, which the clock check accepted, leaves about -0.02 ns after the early derate on the capture branch, and a lead of about 0.45 ns about +0.08 ns, under the setup target.
     - high
     - The plan gives the read path at both periods and a floor of about 0.6 ns of lead at the slow corner on the routed tree at every macro, and the clock check's lead row holds that floor. The diagnosis gives each macro's lead with its read and input slack, since the lead shortens the address and write-data paths by as much.
     - sign-off's setup at the 140 MHz grade, the clock check's lead row and the diagnosis (run: leads 0.677 to 0.928 ns, reads +0.339 ns at least)
   * - G-4
     - The draft said that each port path's share shrinks by the core period's 1.19 ns. AXI4-Lite and every path inside ``clk_axi`` lose 2.38 ns (8.92 to 6.54 ns at the AXI4-Lite ports), and paths between the clocks carry 0.35 ns of uncertainty in the constraints, not 0.25 ns (7.98 to 6.79 ns). The estimate of about 137 MHz holds for ``clk_core`` alone.
     - minor
     - The plan gives the budget inside the block of each path class at both periods, and the diagnosis judges the ``clk_axi`` classes at 2.38 ns less.
     - the diagnosis and sign-off's timing at the 140 MHz grade (run)
   * - G-5
     - An eighth of 7.143 ns is 0.89 ns, against release 1.6's worst data transition of 0.887 ns. The reset ports' bound of one core period and the scan ports' budget in ``func`` of a quarter of the period (2.1 ns against 1.79 ns) were written for 8.333 ns, and the least clock-gate enable slack falls from 1.575 ns to about 0.39 ns.
     - low
     - Every constraint derived from the period is derived again for the 140 MHz grade (0.89 ns, 7.143 ns and 1.79 ns), the repairs keep transitions 15% inside the limit, at 0.76 ns, and clock-gate enables are a class of the diagnosis.
     - sign-off's electrical and timing checks at the 140 MHz grade, and the enable budget read at every gate with the 140 MHz constraints (run: worst transition 0.765 ns, least enable slack 0.862 ns)
   * - G-6
     - On one layout the power scales with the clock, since leakage is 0.03 mW, so the 140 MHz power is 1.167 times the 120 MHz power. A goal derived by class adds nothing, and every cell added for speed must fit in release 1.6's 0.76 mW of headroom at 120 MHz.
     - low
     - The 140 MHz goal is 77.0 mW and the 120 MHz goal of 66.0 mW stands. Where the two conflict, the 120 MHz goal wins and the 140 MHz grade's miss is listed as pending.
     - sign-off's power goal on both levels, with the bench at each grade's period (run: 65.88 and 76.85 mW)
   * - G-7
     - Sign-off hands the bench its period from the design file's first clock, so with the 120 MHz grade's design file the page rate reads 119.63 Mpixel/s against the 140 MHz goal of 138.6 Mpixel/s.
     - low
     - The 140 MHz level has its own design file with clocks of 7.143 and 14.286 ns, the views check holds each grade's views to 2% of that grade's period, and both levels' records are renewed.
     - the page-rate goal on the 140 MHz level (run: 139.55 Mpixel/s)
   * - SG-1
     - The clock check's lead ceiling of 1.05 ns was not derived again. Taking the macros' inputs at "over 1.2 ns" of setup at 120 MHz, they keep 0.91 - L ns at 140 MHz for a lead L, so L may not pass 0.76 ns, and a lead of 1.05 ns would leave -0.14 ns while the check passes.
     - high
     - The figure of 1.2 ns was stale. The diagnosis of release 1.6 at 140 MHz reads the memory inputs at +4.48 to +5.14 ns for leads of 0.49 to 0.83 ns, so a lead of 1.05 ns leaves them over 4 ns. The ceiling stays, and the plan gives the measured input slack.
     - the diagnosis (run), sign-off's setup at 140 MHz on the final layout (inputs +4.50 ns at least)
   * - SG-2
     - The setup guards of the routed balance (0.85 ns) and of the last hold cells (1.0 ns) were set against the 120 MHz target. Read on the 140 MHz constraints they would withhold a hold cell from an endpoint at 0.51 ns of setup, leaving hold at 0.060 ns, and a delay cell from a pair at 0.160 ns, on the one layout of both grades.
     - high
     - The guards are set at 140 MHz, 0.3 ns for a delay cell of the balance and 0.5 ns for a hold cell, twice or more the 140 MHz target.
     - hold at fast in both modes and the clock check at both grades on the final layout (run: +0.080 ns, pairs within 0.136 ns)
   * - SG-3
     - Static IR drop scales with the power, 1.167 times at 140 MHz on the same grid, so the 3% limit holds at 140 MHz only for a drop of at most 2.57% at 120 MHz.
     - medium
     - Release 1.6's drop was 0.067% per rail, about 0.078% at 140 MHz. Sign-off's IR check runs on the 140 MHz level with that grade's bench.
     - sign-off's IR check on both levels in the record run
   * - SG-4
     - The plan asks the recurrence for about 5% of the period after placement, 0.357 ns at 140 MHz, so it must gain 0.49 ns, not 0.28 ns, and synthesis at 120 MHz leaves the whole gain to the layout.
     - medium
     - The 5% margin after placement was a sizing rule of the 120 MHz plan, and the layout's margin is now held against the sign-off target. The repair at global route aims at 0.3 ns at 140 MHz, and sizing alone closed the recurrence at +0.333 ns at sign-off, so synthesis stays at 120 MHz and no RTL change was made. The placement estimate at 140 MHz read -0.198 ns.
     - sign-off's setup at 140 MHz on the final layout (run: +0.334 ns)
   * - SG-5
     - The lead floor leaves out the late derate on the macro's own branch, 5% of a branch of up to 1 ns, so a lead of 0.62 ns could read about 0.12 ns of read slack while the clock check passes.
     - low
     - The diagnosis measures the read slack at a lead L as about L - 0.29 to L - 0.33 ns on release 1.6's layout, so the floor of 0.6 ns leaves at least 0.27 ns. Sign-off's setup judges the reads.
     - the diagnosis on release 1.6 and on the final layout (run: read slack +0.339 ns at the least lead, 0.681 ns)
   * - SG-6
     - The figure of about 137 MHz and the two classes named as setting the grade rest on the single worst path. A ``clk_axi`` path with 1.80 ns at 120 MHz would keep -0.58 ns at 140 MHz.
     - low
     - The diagnosis gives every class's worst slack at 140 MHz. Inside ``clk_axi`` the least is +5.996 ns, at the AXI4-Lite ports +4.936 ns and between the clocks +0.814 ns, and only the recurrence failed.
     - the diagnosis (run)

Scan enable timing of release 1.8
---------------------------------

Release 1.8 times ``scan_en`` in ``shift`` mode. The case below was found in release 1.7's constraints after its sign-off, and the state is that of the runs named in the run record Scan enable timing of release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SE-1
     - Both grades' ``shift`` constraints held ``scan_en`` at 1 by case analysis and gave it no input delay, so no path from the port was timed in any mode, neither into the SCE pins of the 10,214 chained flip-flops nor into the test enables of the 420 bank gates, and the views carried no ``scan_en`` arc. A bank gate whose test enable rises after the first shift edge keeps its bank's clock closed, so that stretch of the chain shifts one bit short, and a flip-flop whose SCE falls late after a shift captures its scan input in place of the function. With the scan budget applied, release 1.7's layout misses hold at two flip-flops on the port's own net by 0.088 ns at the slow corner and 0.087 ns at the fast one, timed against ``clk_axi`` with the 0.15 ns between the clocks.
     - high
     - The ``shift`` constraints of both grades time ``scan_en`` with the scan budget, 0 to 10 ns, against both clocks in place of the case analysis, and ``func`` keeps it at 0. The flow's hold repair in ``shift`` mode then puts two delay cells at the port, ahead of the whole tree. The integration notes give the budget.
     - the scan enable check at both grades and all three corners, with release 1.7's constraints as its failing case, sign-off's slack in ``shift`` mode and the views check (run: hold +0.174 ns at fast, setup +20.849 ns at slow)
