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
