Integration notes
=================

The block is delivered as one hard macro, ``halftone_engine``, for IHP SG13G2. It is 2,652.48 by 1,772.82 um, holds ten SRAM macros of the kit and is signed off at 8.333 ns for ``clk_core`` at the slow corner (1.08 V, 125 C). From release 1.7 the same layout is also delivered at a faster speed grade, with ``clk_core`` at 7.143 ns. Signals use Metal1 to Metal5, the supply grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Release 1.8
-----------

Release 1.8 times ``scan_en`` in ``shift`` mode, against both clocks with the scan budget that the section Ports gives, where release 1.7's constraints held it at 1 and its ``shift`` views had no ``scan_en`` arc. Its ``shift`` SDCs and views of both grades carry those paths, and the ``func`` SDCs are unchanged. The layout is rebuilt from the new constraints, and only its hold cells differ from release 1.7's: 722 against 720, with two delay cells on the scan-enable net at its port, and every other cell but the fill and decap cells has release 1.7's name, master and place. The outline, the memory places, the pins, the supply straps, the spare groups and the clock trees are release 1.7's, and the DEF's pin section is identical, so a chip floorplan built for release 1.6 or 1.7 takes it unchanged.

Release 1.7
-----------

Release 1.7 is one layout at two speed grades, 120 MHz and 140 MHz, each with a sign-off level of its own. The 120 MHz grade keeps the constraints and file names of earlier releases. The 140 MHz grade has its own constraints and timing views on the same GDS, LEF, netlist and parasitics, as the sections Views and Clocks list. The outline, the memory places, the pins and every pin rectangle of the abstract LEF are release 1.6's, so a chip floorplan built for release 1.6 takes it unchanged.

Release 1.6
-----------

Release 1.6 is a new build with release 1.5's function. The outline, the memory places, the supply straps, the spare groups and every pin rectangle of the abstract LEF are release 1.5's (the DEF's pin section is identical), so a chip floorplan built for releases 1.1 to 1.5 takes it unchanged. The clock trees are new: the block holds 635 clock gates against release 1.5's 658 (215 copies of unit gates and 420 bank gates), and the mean insertion delays below move by up to 0.05 ns. The timing views carry them.

The spare flip-flops now have their clock pins tied low with their data pins, and draw no power. A fix in the metal layers that uses a spare flip-flop follows these rules, and the block is then timed again in both modes at the slow and fast corners, path skew between registers included, before the fix is released:

- its clock pin moves from the group's tie-low cell to a leaf buffer of the same clock and behind the same clock gate as the registers it works with (the ungated tree where they are ungated), and only to a leaf that drives fewer than eight clock pins;
- its reset moves from the tie-high cell to the nearest net of the same reset tree with fewer than eight loads, and its scan enable to the nearest net of the scan-enable tree with fewer than eight loads;
- it joins the nearest scan chain of its clock, ahead of that chain's nearest flip-flop, and is renamed out of ``spare_``, so that the scan checks count it again.

The run record of release 1.6 lists, for each group, the nearest leaf with fewer than eight loads of each clock and below a gate, with its distance. The median distance to a ``clk_core`` leaf is 77.8 um, but the ``clk_axi`` leaves lie near the register file, up to 1,984 um from a group, so a ``clk_axi`` fix far from the west gap needs a leaf added to that tree.

The block holds 22,176 decap cells (14,214 ``sg13g2_decap_8`` and 7,962 ``sg13g2_decap_4``), about 647 pF between ``VDD`` and ``VSS``.

Release 1.5
-----------

Release 1.5 is a new build of the whole block with release 1.4's function, so the register map and everything seen at the ports are release 1.4's. The outline, the memory places, the supply straps and every pin rectangle of the abstract LEF are release 1.4's, and a chip floorplan built for releases 1.1 to 1.4 takes it unchanged. The antenna figures of 88 LEF pins follow the new routes. The clock trees are new, so the mean insertion delays below change, and the timing views carry them.

The block holds 99 groups of spare cells for a later fix in the metal layers alone: 12 in the west gap behind the contone and AXI4-Lite pins, 6 in the east gap beside the packer, on a grid of about 150 um, and 81 over the rest of the standard-cell area on a grid of about 200 um. No row site lies farther than 143 um from a group. A group stands in three rows between two TopMetal1 straps and holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - Pins as delivered
   * - 2
     - ``sg13g2_sdfrbp_1``, scan flip-flop with reset
     - clock on the nearest leaf of the ungated ``clk_core`` tree, D, scan input and scan enable tied low, reset tied high, outside the scan chains
   * - 2, 2, 1
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - inputs tied low
   * - 2, 1, 1
     - ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``
     - inputs tied low, the multiplexer's second input and select high
   * - 1
     - ``sg13g2_buf_4``
     - input tied high
   * - 3, 1
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - each driving at most eight of the group's inputs

Every output is left open. The cells are named ``spare_<row>_<column>_<kind>_<n>``, or ``spare_west_`` and ``spare_east_`` in the gaps, and are 1,584 cells of 26,046 um2 in all. A fix reconnects their pins in Metal1 to Metal5 and keeps the base layers. The spare flip-flops draw 1.22 mW of the block's power on the workload, because their clock pins switch every cycle.

The block also holds 23,283 decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``), about 683 pF between ``VDD`` and ``VSS``, beside its clock gates, clock drivers and lane logic.

Release 1.4
-----------

Release 1.4 changes the register map and nothing at the block's boundary. It is made as an ECO on release 1.3's routed layout, so the outline, the memory places, the pins and every pin rectangle of the abstract LEF are release 1.3's, and a chip floorplan built for release 1.1 to 1.3 takes it unchanged. Only the antenna figures of one LEF pin follow the new routes. Its views are built from its commit, fecb01e, by ``make eco-handoff`` into ``build/eco_root/build/handoff``, with the same names and manifest as release 1.3's.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.3
     - Release 1.4
   * - ``ID`` (0x000)
     - 0x48540106
     - 0x48540206: the revision in bits 15:8 is 0x02
   * - ``STATUS`` bit 2, ``PAGE_DONE``
     - reads 0
     - W1C, set at the end of every page, so that the driver sees a page that opens and ends between two polls
   * - ``STATUS`` bit 8, ``FRAME_ERR``
     - a write of 1 clears the bit at both core edges of the next ``clk_axi`` cycle, so a framing fault at the first of them is lost
     - the clear acts at the first of those edges only, and a fault there wins
   * - ``PAGE_COUNT`` (0x020)
     - unmapped, SLVERR
     - read-only count of pages ended since the last core reset; a write completes with SLVERR as before

The interface specification, section Status bits, gives the edges at which the bits change and their behaviour under either reset. A driver that checks ``ID`` for 0x48540106 must accept 0x48540206. The ``FRAME_ERR`` fault of release 1.3 is fixed in release 1.4.

Views
-----

``make handoff`` builds every view from a clean checkout of the release commit, through synthesis, layout and extraction, into ``build/handoff``. It also writes ``build/handoff/manifest.csv`` with each file's size, SHA-256, corner or mode, the flow stage that wrote it, and its grade (``120``, ``140`` or ``both``). No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - layout
     - GDS with the kit's cells and SRAM layouts merged, top cell ``halftone_engine``
   * - abstract
     - LEF with signal pins on Metal2 and Metal3 at their edges, ``VDD`` and ``VSS`` pins on TopMetal1, obstructions on Metal1 to Metal5 and nothing on TopMetal2
   * - timing
     - Liberty for ``func`` (``halftone_engine_CORNER.lib``) and ``shift`` (``halftone_engine_shift_CORNER.lib``) at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each written from its mode's SDC without the driving cells, in a session that loads its corner alone
   * - netlist
     - the final Verilog netlist, with scan chains and clock trees
   * - parasitics
     - SPEF for each extraction corner, named by it
   * - constraints
     - one SDC for each mode, ``func`` and ``shift``

The layout, abstract, netlist and parasitics serve both speed grades. The constraints and timing views belong to one grade each, and the 140 MHz grade's carry ``_140`` after the block's name.

.. list-table::
   :header-rows: 1

   * - Grade
     - Files
   * - both
     - ``halftone_engine.gds``, ``halftone_engine.lef``, ``halftone_engine.v``, ``halftone_engine_rc_max.spef``, ``halftone_engine_rc_typ.spef``, ``halftone_engine_rc_min.spef``
   * - 120 MHz
     - ``halftone_engine_func.sdc``, ``halftone_engine_shift.sdc``, ``halftone_engine_CORNER.lib``, ``halftone_engine_shift_CORNER.lib``
   * - 140 MHz
     - ``halftone_engine_140_func.sdc``, ``halftone_engine_140_shift.sdc``, ``halftone_engine_140_CORNER.lib``, ``halftone_engine_140_shift_CORNER.lib``

The repository's constraint files take each port budget from the mean clock arrival at the port registers, through a procedure of the sign-off installation. The hand-off SDC is written from them on the final layout, with that procedure's choice of reference register written out, so it stands alone. It gives the same setup and hold slack as the sign-off run of its grade when the hand-off netlist and SPEF are timed with it, and the release record lists both.

Clocks
------

``clk_core`` runs at 120 MHz, or at 140 MHz in the faster grade. ``clk_axi`` runs at half that rate and must be divided from the same source, with its rising edges aligned to every second edge of ``clk_core``, because the block times every path between the two clocks as synchronous, with one core period. The two clock ports must see their edges within 100 ps of each other, on-chip variation included. The block's paths between the clocks are signed off with that much added setup and hold uncertainty, and a larger skew at the ports is not covered.

.. list-table::
   :header-rows: 1

   * - Clock period
     - 120 MHz grade
     - 140 MHz grade
   * - ``clk_core`` in ``func``
     - 8.333 ns
     - 7.143 ns
   * - ``clk_axi`` in ``func``
     - 16.666 ns
     - 14.286 ns
   * - both clocks in ``shift``
     - 40 ns
     - 40 ns

The clock trees inside the block are balanced to each other. The mean insertion delay from the port to the registers in releases 1.7, 1.6 and 1.5 is given below, from the clock check on each final layout, with release 1.3's, which release 1.4 kept. Release 1.7's trees reach the registers about 0.14 ns later than release 1.6's at the slow corner, the same at both grades. Release 1.2 had 2.17 ns for both clocks at the slow corner and release 1.1 1.69 and 1.71 ns. The timing views carry these delays, so the chip's tree needs no allowance beyond the views, but a chip tree balanced to an earlier release's figures must be balanced again.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, release 1.7
     - ``clk_axi``, release 1.7
     - ``clk_core``, release 1.6
     - ``clk_axi``, release 1.6
     - ``clk_core``, release 1.5
     - ``clk_axi``, release 1.5
     - ``clk_core``, release 1.3 and 1.4
     - ``clk_axi``, release 1.3 and 1.4
   * - slow_1p08V_125C
     - 1.86 ns
     - 1.80 ns
     - 1.72 ns
     - 1.69 ns
     - 1.70 ns
     - 1.64 ns
     - 1.93 ns
     - 1.91 ns
   * - typ_1p20V_25C
     - 1.18 ns
     - 1.15 ns
     - 1.12 ns
     - 1.08 ns
     - 1.09 ns
     - 1.04 ns
     - 1.25 ns
     - 1.21 ns
   * - fast_1p32V_m40C
     - 0.79 ns
     - 0.78 ns
     - 0.76 ns
     - 0.74 ns
     - 0.74 ns
     - 0.71 ns
     - 0.85 ns
     - 0.82 ns

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low and asynchronous. Each is synchronized inside the block on assertion and release. Each must be held low for at least 8 ``clk_core`` cycles (66.7 ns at 120 MHz, 57.1 ns at 140 MHz) with both clocks running. They can be asserted and released in any order and in any cycle. The interface specification, section Resets, gives what each reset does alone.

Ports
-----

Each budget below is the delay outside the block, measured from the clock edge at the block's port registers. The budgets are the same in ns at both speed grades. Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to drive at most 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*`` (contone input)
     - west
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns (``s_axis_tready``)
   * - ``m_axis_*`` (drop output)
     - east
     - ``clk_core``
     - 4.2 ns (``m_axis_tready``)
     - 4.2 ns
   * - ``s_axi_*`` (register file)
     - west
     - ``clk_axi``
     - 7.5 ns
     - 7.5 ns
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk_core``, ``scan_out[7]`` on ``clk_axi``
     - 10 ns of 40 ns in ``shift``
     - 10 ns of 40 ns in ``shift``
   * - ``scan_en``
     - south
     - ``clk_core`` and ``clk_axi``
     - 10 ns of 40 ns in ``shift``, against each clock; held at 0 in ``func``
     - 
   * - ``rst_core_n``, ``rst_axi_n``
     - south
     - asynchronous
     - at most one core period from the port in ``func`` (8.333 ns, or 7.143 ns at 140 MHz) and 20 ns in ``shift``, with no hold check
     - 
   * - ``test_mode``
     - south
     - 
     - held at 0 in ``func`` and 1 in ``shift``, steady through a test, not timed
     - 
   * - ``clk_core``, ``clk_axi``
     - south
     - 
     - 
     - 

Every signal pin is on Metal2 or Metal3. The clock, reset and test pins lie in the gap between the two west memories of the south row.

Latency and buffering
---------------------

The neighbors can plan with these figures, which the interface specification derives in its section Latency and buffering, with the conditions under which they are exact. Cycles are ``clk_core`` cycles from the edge that accepts a page's first contone beat, with the source always valid and the sink always ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - first drop beat of each enabled ink, page on an idle block
     - cycle 49 to 56, by the ink's mask slot
   * - first drop beat of each enabled ink, first page after a core reset
     - cycle 63 to 70
   * - page directly after another
     - starts 18 to 32 cycles after the previous page's last drop beat, then as on an idle block
   * - beats that the block accepts while ``m_axis_tready`` is held low from the start of a page, one ink
     - 62
   * - the same, two to six inks
     - 46

The DMA neighbor must therefore be able to hold a page's input while the head formatter stalls the drop output: after those beats, ``s_axis_tready`` stays low until the drop output moves again. With tile offsets that are multiples of 16 and lines of 32 pixels or of at least 64, the head formatter sees a page's first drop beats by cycle 70. Other offsets can add a wait in mid-line for a lane's second tile word.

Test
----

Scan is full, in eight chains of muxed-D flip-flops, with only the spare flip-flops left out. ``scan_en`` at 1 shifts ``scan_in[k]`` to ``scan_out[k]`` and opens the 420 register-bank clock gates, and ``test_mode`` at 1 opens the 215 copies of the lane, unpacker and packer gates and takes each reset straight from its port. In capture, with ``scan_en`` at 0, each bank gate follows its functional enable. Both are tied to 0 in functional mode. The ``shift`` constraints time ``scan_en`` with the scan budget of the port table against both clocks, into the test enable of every scan flip-flop and bank gate, so it may change from 0 to 10 ns after a clock edge, counted as in the port table. ``test_mode`` must be steady before the first shift edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Clock
   * - 0 to 6
     - 1,277 flip-flops each
     - ``clk_core``
   * - 7
     - 1,275 cells: flip-flops on ``clk_core``, one lockup latch (``sg13g2_dllrq_1``), then the 553 flip-flops on ``clk_axi``
     - both

The lockup latch holds the last ``clk_core`` bit for half a cycle, so chain 7 shifts correctly across the two trees as long as both clocks are driven from one source in ``shift`` mode. A shift simulation of the routed netlist flushes a pattern through all eight chains (``make scan-shift``). No ATPG patterns are delivered.

Supplies
--------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 3.28 um wide, with 35 straps of each net at a pitch of 75.24 um, running north to south over the whole block. The chip connects them from TopMetal2. TopMetal2 carries nothing of the block, so the chip's straps can cross it anywhere. They must keep the kit's TM2.bR rule among themselves: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for more than 50 um.

On the workload of eight lines of 3,072 pixels at the typical corner, sign-off gives 63.96 mW for release 1.3, against 64.25 mW for release 1.2 and 89.49 mW for release 1.1. Release 1.3 keeps release 1.1's outline, memory places, pins and supply straps, and its abstract LEF has every pin in the same place on the same layer (only the antenna areas of the wires at the pins follow the new routes), so a chip floorplan built for release 1.1 or 1.2 takes it unchanged.

The static IR-drop limit of 3% per rail is shared between the block and the chip. The block takes 1%. Sign-off measured the block's own drop on its workload with the supply held at assumed feed points: the chip's TopMetal2 straps crossing the block in pairs every 200 um (``VDD`` 50 um and ``VSS`` 150 um above each multiple of 200 um), with one feed at each crossing with a TopMetal1 strap of the same net. The chip's grid must keep its own drop up to those points within the remaining 2%. A sparser chip grid raises the block's share and must be checked again.

Fill and density
----------------

The block holds no metal fill. Fill and density are left to the chip, across the block as elsewhere. The kit's density rules, run on the unfilled block (``make density-report``), show how much the fill must add:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density without fill
     - Kit's range
   * - Activ
     - 33.4%
     - 35% to 55%
   * - GatPoly
     - 24.2%
     - at least 15%
   * - Metal1
     - 27.9%
     - 35% to 60%
   * - Metal2 to Metal5
     - 16.7%, 19.1%, 17.7%, 11.3%
     - 35% to 60%
   * - TopMetal1
     - 8.7%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 25% to 70%

Metal1 to Metal5 also fall below 25% in some 800 by 800 um windows. No maximum density and no slit rule fails, so the fill only adds.

Not checked
-----------

* The SRAM macros' layouts were not checked against their timing views. Every figure that passes through a macro rests on the kit's Liberty.
* The chip's real supply feed. The IR drop above rests on the assumed feed points.
* Fill, and density after fill, as above.
* Timing with the chip's own clock tree and port drivers beyond the stated budgets, drivers and loads.
