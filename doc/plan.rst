Design plan
===========

The halftone engine is one flat level, ``halftone_engine``, on IHP SG13G2 at 120 MHz at the slow corner (1.08 V, 125 C). From release 1.7 a 140 MHz speed grade, ``halftone_engine_140``, is signed off on the same layout (section Speed grade of release 1.7). Six lanes, one per ink, each take one pixel per core cycle, so a six-ink page streams at 120 Mpixel/s, or 140 Mpixel/s at the faster grade. The ports, registers and arithmetic are specified in the interface document. This document gives the architecture, the memories, the floorplan, the clocks and the budgets behind them. The same RTL with sky130 wrappers is synthesized on sky130_fd_sc_hd at 85 MHz as the reference netlist.

Data flow
---------

The stream unpacker takes a 128-bit beat every other cycle, splits it into two pixels and writes one pixel a cycle into the FIFO of every enabled lane. Each lane quantizes its ink and sends its codes in groups of eight to the plane packer, which assembles 32-code beats per ink and arbitrates them onto the 64-bit output. The lanes share one mask tile, read through the mask reader's fixed slots, and each pair of lanes shares one coverage store. Lanes are independent, so no stall signal crosses the die in one cycle. Long routes between the west gap, the lanes and the east gap are cut by registered hops without back-pressure, and flow control over them is by margins and credits.

The lane recurrence
-------------------

Each decision must see the error and the region count left by the previous pixel of its lane within one cycle. The lane computes a stage ahead everything that does not depend on that decision: the base value ``b = p + n``, the four candidates ``b - L[k]``, and the biased thresholds in two variants. The drop variant adds the previous pixel's drop to its pass count and to the pass sum, and the other takes both unchanged. A pending flag, set only when the previous pixel lies in the same region and line and entered the loop in the cycle before, selects between them, because otherwise the drop is already in the counts. The loop stage then holds one variant select, three compares of the carried error against ``T' - b``, and in parallel the four candidate errors and carries, selected by the code and registered. The next-line shares are formed after the loop.

The loop must close at the slow corner with scan flip-flops, 5% OCV and 250 ps of uncertainty, with about 5% of the period to spare after placement. No extra stage is allowed inside it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Copies
     - Macro
     - Word
     - Accesses per lane
   * - error line
     - 6, one per lane
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - six 10-bit errors, so 512 words cover 3,072 pixels
     - one read and one write per 6 pixels
   * - coverage store
     - 3, one per lane pair
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - eight 6-bit per-pass counts of one 16-column region
     - one read and one write per 16 pixels
   * - mask tile
     - 1, shared
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 16 positions of 4 bits
     - one read per 16 pixels

The error line is updated in place. A word is read before its columns are processed and written back with the next line's errors once the loop has passed it. At the end of a line the last word written is the first one read on the next line, so it is forwarded from the write register. Coverage words follow the same scheme and are halved when first read in a new line. The mask port runs a fixed schedule of eight slots, one for each lane and two for the register file, so each lane gets twice the reads that it needs and can prefetch the first word of its next line.

Every SRAM output goes straight into a capture register, loaded only in the cycle after a read. The 512x64 macro's clock-to-output is up to 6.6 ns at the slow corner, which leaves about 1.1 ns of the 8.333 ns period for the wire and setup after 5% OCV and 250 ps of uncertainty, so the capture registers are placed at the macro pins. The 140 MHz grade's 7.143 ns leaves none, and its reads rest on the macros' clock lead (section Speed grade of release 1.7).

Size
----

The first synthesis counted 60,709 instances with 10,193 flip-flops and 1.17 mm² of cells at scan-flop size, against a plan of 31,000 instances and 0.65 mm². Six lanes stay, because five or four would halve the page rate below its goal and drop a macro. The planned size is corrected to the measured count, and the outline takes the overrun at the specified aspect.

Floorplan
---------

Every memory has all its signal pins on its bottom edge (Metal2) and its supply pins on Metal4. The error lines stand in rows along the north and south edges with their pins facing the two logic bands (R0 north, MX south). Two coverage stores and the mask form a back-to-back spine across the middle: C01 and C23 in MX face band N, and C45 and M in R0 face band S, so no channel lies between pins that face each other. The spine rows stand 5.22 um apart under a placement blockage, because the macros' Metal2 and NWell shapes reach within 0.025 um of their back edges.

::

   north  [ E0 R0 ]      [ E1 R0 ]      [ E2 R0 ]
          band N: lane 0 | lane 1 | lane 2
   west      [ C01 MX ]        [ C23 MX ]          east
   pins      [ C45 R0 ]        [ M   R0 ]          pins
          band S: lane 5 | lane 4 | lane 3
   south  [ E5 MX ]      [ E4 MX ]      [ E3 MX ]
                 clock and scan pins in the south gap

The outline was taken at RTL freeze from the measured cell area at 56% starting utilization and an aspect of 1.5, and the width beyond the three 784.48 um memories goes into the gaps between them. Later releases keep that outline, its memory places and its pins, because the chip's floorplan is built around them. The bank gates of release 1.2 removed the hold multiplexers, so its synthesized cells at scan-flop size (1.067 mm²) and the memories fill 53.8% of the same core, 54.6% once placed with taps and port buffers, and 56.2% after the clock tree, repair and routing.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells at scan-flop size, memories
     - 1.163 mm², 1.444 mm²
   * - core
     - 2,642.88 x 1,765.26 um, 1.50:1
   * - starting utilization
     - 55.9%
   * - edge-row gaps
     - 146.24 and 142.88 um
   * - spine gaps, west to east
     - 351.36, 359.36, 363.20 um
   * - logic bands
     - 496.62 um each
   * - keep-outs
     - three rows (11.34 um) along every pin edge; rows stop 4.32 um from a memory's sides and 4.0 um from its top and bottom, which keeps 3.2 um of PWell for the kit's well rules

Contone and AXI4-Lite pins are on the west edge (Metal3), drop output pins on the east edge (Metal3), and clock, reset, scan and ``test_mode`` pins in the south gap between E5 and E4 (Metal2). Release 1.1 placed them by these regions, and later releases place every pin where release 1.1 did, from a list taken from its routed layout. The unpacker sits in the west behind the contone pins, the register file in the west of band S, and the packer in the east.

Power enters on TopMetal1 straps, which are the block's supply pins (3.28 um wide at a 75.24 um pitch). Metal5 straps (2.0 um at a 15.12 um pitch) cross every memory and reach its Metal4 supply pins. Cells take Metal1 rails, stacked up to TopMetal1. TopMetal2 is not used, and signals route on Metal1 to Metal5.

Clocks, resets and scan
-----------------------

``clk_core`` enters from the south and drives one tree for the lanes, the unpacker, the packer, the mask reader and all ten macros. ``clk_axi`` enters from the south and drives the register file alone. The two clocks are timed together, and every path between them has one core period. Each lane has its own clock gate, open while the lane is enabled and has work, and the unpacker and packer are gated by page activity. A coverage store's clock is not gated. The trees are balanced to each other, the registers on each port interface are held within 300 ps of the mean arrival, and each macro's clock pin is reached 0.6 to 1.05 ns before the registers around it at the slow corner. The section Clock tree gives the tree's construction and budget.

A gate passes a rising edge of ``clk_core`` when its enable is 1 in the low phase before that edge. ``test_mode`` opens the lane, unpacker and packer gates, and ``scan_en`` opens the bank gates of the power section below. In functional mode the enables of the lane, unpacker and packer gates are the following. Registers that must see every delivery run on the ungated clock or on a bank gate whose enable is the delivery itself, among them the unpacker's input register and handshake, the write side of each pixel FIFO, the mask word buffer, the SRAM capture registers and the credit counters.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - Enable
   * - lane ``j``
     - ``g_lane[j].u_lane.u_clock_gate``
     - the page-start cycle, in which every lane samples its enable and the page's configuration, or a pixel in the lane's FIFO, or work in its quantizer, coverage tracker or code grouper
   * - unpacker
     - ``u_stream_unpacker.u_clock_gate``
     - a page is active, or a beat is held in the input or work register
   * - packer
     - ``u_plane_packer.u_clock_gate``
     - a page is active

A lane's idle flag is a register that is set when the lane has no pixel arriving or held, no work in its quantizer, coverage tracker or code grouper, and no mask fetch outstanding. The packer's idle flag is set when no group is queued, no beat is assembled or offered and no credit is owed. Both reach the unpacker through one hop register, and its drain counter ends the page after it has seen every flag set for 16 cycles. With ``test_mode`` at 0 the lane, unpacker and packer gates follow these rules, counted in rising edges of ``clk_core``. The bank gates follow their own enables and are not covered by them.

1. After a core reset every gate is closed until the first beat of a page is accepted, as long as the source offers no other beat before it.
2. From the closed state, the unpacker's gate opens at the first edge after the edge that accepts a page's first beat, and the packer's at the second. Both stay open at every edge until the page ends.
3. Every lane's gate is open in the page-start cycle, whether the lane is enabled or not. A disabled lane's gate is open in that cycle only and is closed for the rest of the page.
4. An enabled lane's gate is open in at least one cycle for each pixel of the page, because the read side of its pixel FIFO runs on the gated clock.
5. When the last of the idle flags rises at edge ``a``, the unpacker's and the packer's gates pass edges ``a+1`` to ``a+17`` and are closed from edge ``a+18``. The packer's flag rises one edge after the page's last output beat is accepted at the earliest, so the gates close at the 19th edge after that beat, or later where a lane is still writing back or fetching mask words.
6. From edge ``a+18`` every gate is closed until the next page's first beat is accepted, again as long as the source offers no other beat before it.

Each reset passes through a two-flop synchronizer of its own clock on assertion and on release, so it acts at a clock edge and never cuts a handshake, an SRAM access or a path between the clocks. Its minimum length of eight core cycles covers the synchronizer of the slower clock with a cycle to spare.

Scan is full, in eight chains: seven on ``clk_core`` and one on ``clk_axi``, balanced by length. Flip-flops are swapped for ``sg13g2_sdfrbp_1`` after the floorplan and stitched by location after global placement. Chains 0 to 6 hold 1,274 ``clk_core`` flip-flops each. Chain 7 holds the remaining 723 ``clk_core`` flip-flops, one lockup latch (``sg13g2_dllrq_1``) and then all 552 ``clk_axi`` flip-flops, so it is one flip-flop longer than the others, besides the latch, and changes clock once. In ``shift`` mode ``test_mode`` is 1 by case analysis, opens the lane, unpacker and packer gates and hands each synchronized reset to its port. ``scan_en`` opens every bank gate and switches every scan flip-flop to its scan input. It changes between capture and shift, so the ``shift`` constraints time it with the scan budget against both clocks, into the test enable of every scan flip-flop and bank gate. No chain ends on a synchronizer's first stage. In capture ``scan_en`` is 0, so each bank gate follows its functional enable and a stuck enable can be observed.

Clock tree
----------

Both trees are built on the placed design and balanced again on the routed wires. ``clk_core`` reaches 9,641 flip-flops, the lockup latch and the ten macros through 8 unit gates (the lane, unpacker and packer gates) and 250 bank gates, and ``clk_axi`` reaches 552 flip-flops through 25 bank gates. A bank behind a lane gate sits two gates below the root. In ``shift`` mode both clock ports take the same 25 MHz clock from one source.

Each bank gate is placed at the mean place of its bank's registers before the tree is built, so that its branch starts inside its bank. The placer pulls a gate toward the logic of its enable, 99 um from its bank on average in the placement of this release, and a gate's clock output carries far more load than its enable. The unit gates stay where the placer puts them, among the bank gates and registers that they drive.

The kit's only scan clock gate, ``sg13g2_slgcp_1``, has the drive of a size-1 cell. Its output edge reaches 150 ps at about 35 fF at the typical corner and 21 fF at the slow one, so a gate drives only the first buffers of its branch or a few clock pins on a short net, and its output edge is judged with every other pin of the tree. The tree builder clusters at most eight sinks within 100 um on one buffer, the libraries' fanout limit, and copies no gate, because a copy is a latch that the RTL does not have and that equivalence, the clock-gating check and the scan simulation cannot see. A bank whose registers lie in two regions, such as lane 2's page configuration with 9 flip-flops at the mask buffer and 70 in the quantizer, or along a macro edge, such as an error-line capture bank that spans about 730 um of the macro's pin edge, is reached by the buffers of its own branch, one cluster for each region or stretch of edge. A net below a gate is meant to span at most 200 um, the repeater spacing of the macro branches.

The tree builder balances every gated branch against the ungated sinks, counting the gate and the buffers behind it, and a bank gate behind a unit gate as a second stage. In release 1.2's routed tree a gate took 0.21 to 0.24 ns on average at the slow corner and 0.09 to 0.10 ns at the fast one, and a gate with its first buffer 0.39 to 0.43 ns and 0.16 to 0.17 ns. Gates and buffers both slowed about 2.3 to 2.4 times from the fast corner to the slow one there, but a branch with more gates in series still arrived earlier at the fast corner (0.978 ns behind two gates against 1.011 ns with none), so the skew is reported at the fast corner as well as judged at the slow one.

The ten macro clock pins are taken off the tree while it is built and then hung on it, each from a branch of its own with repeaters every 200 um (400 um from release 1.7), tapped from the ungated tree net that brings the pin nearest 0.8 ns ahead of its neighbouring registers at the slow corner on the placement estimates. The macros ask up to 0.39 ns of input hold at the fast corner, where the lead shrinks to about half, and their inputs keep over 5.6 ns of setup slack at the slow corner at 120 MHz (4.48 ns at 140 MHz on release 1.6's layout), so through release 1.6 the lead was set by hold, and the read path gained the same time. From release 1.7 the read path at 140 MHz also sets a floor of about 0.6 ns at the slow corner on the routed tree (section Speed grade of release 1.7). Lane 0's error line lies far from the upper tree nets, and its branch reached about 0.45 ns of lead in release 1.2, which that floor no longer allows. ``clk_axi`` drives 552 sinks against 9,642, so its root is delayed by buffers until the two mean arrivals agree within 50 ps at the slow corner.

From the clock tree on, the flow gives every cut the technology LEF's resistance, which sign-off's extraction uses and which the platform's wire settings set ten times lower. Placement keeps the platform's values, so that it stays release 1.2's placement.

After routing, the tree is balanced once more on extracted wires at the slow corner, with the wire capacitance raised by 12% as sign-off reads that corner. A tree buffer whose loads see an edge over 0.165 ns (about 0.145 ns at typical) takes the next size. ``clk_axi``'s root delay is matched again to ``clk_core``'s mean arrival, since the placement estimates read the ``clk_core`` tree later than its routes. Every leaf whose earliest register is more than 0.12 ns ahead of its clock's latest register then gets one delay cell at its input (the leaves of memories and clock gates are left out, since their lead is set on purpose and judged by the macro-lead row and the enable budget), aimed at 0.08 ns ahead of the latest, unless its registers launch a path that would keep less than 0.85 ns of setup slack. Two passes are made, the second counting each cell by what the first gained. Last, the ``clk_axi`` tree is moved as a whole by up to two size changes in its root buffers, chosen by timing each, so that the register pairs joined across the two clocks sit as evenly as they can about zero skew, and only where the two mean arrivals stay within 50 ps. A size change moves the tree by about 0.09 ns, which can leave a few pairs over, so every register pair joined by a path that is still more than 0.135 ns apart then gets a delay cell at the leaf of its early register (the launch register where the capture register is later, the capture register otherwise), provided that every other pair of that leaf's registers stays within 0.135 ns and its launch paths keep 0.85 ns of setup slack. A delay cell lightens the net above its leaf and so hastens the neighbouring leaves, so the pairs are read again after each round, for up to three rounds. The pairs are those of the clock check, the worst setup and the worst hold path of every register endpoint, with the paths from and to memories and clock gates left out for the same reason as above. Hold is repaired after that, on extracted wires in both modes with 0.09 ns in hand, and not before routing, because the placement and global-route estimates read the tree's spread as 0.30 to 0.34 ns where the routed tree has 0.21 ns, and asked for hold buffers that the routed design does not need. The nominal extraction reads some paths into memory data inputs up to 30 ps kinder than sign-off's fast corner, so the endpoints are then read again with sign-off's extraction corners, the nominal capacitance raised by 12% at the slow corner and lowered by 12% at the fast one, and each endpoint under 0.075 ns of hold in either mode gets one buffer or delay cell beside its pin, provided that its setup slack at the slow corner keeps 1.0 ns. The repairs after routing keep data transitions 15% inside the limit, for the capacitance that sign-off adds at the slow corner. That is under 0.85 ns against the 1.0 ns limit through release 1.6, and under 0.76 ns against the 140 MHz grade's 0.89 ns from release 1.7.

.. list-table::
   :header-rows: 1

   * - Clock-tree budget
     - Figure
   * - mean insertion delay at the slow corner
     - about 2.0 ns, no more than 2.01 ns: about 0.9 ns from the port through the trunk to a unit gate, about 0.4 ns for a gate with its first buffer, and 0.6 to 0.8 ns of branch levels to the registers; the delay cells of the routed balance sit at early leaves and count in the mean
   * - skew between registers of a clock
     - through release 1.5, at most 0.150 ns at the slow corner over all registers of the clock; from release 1.6 a figure only, since the pairs joined by a path are held below (section Closure of the full build of release 1.6)
   * - skew between registers joined by a path, across the clocks too
     - at most 0.150 ns at the slow corner; pairs over 0.135 ns after the ``clk_axi`` root move get a delay cell at the early register's leaf
   * - ``clk_axi`` against ``clk_core``
     - mean arrivals within 50 ps at the slow corner, by buffers at the ``clk_axi`` root, set on placement estimates and matched again on the routed wires, and held there by the root move
   * - macro clock lead
     - 0.9 ns at the slow corner where the tree reaches it, judged between 0.35 and 1.05 ns through release 1.6 and between 0.6 and 1.05 ns from release 1.7
   * - slew
     - at most 150 ps at every pin of both trees at the typical corner, reported at the slow and fast corners
   * - nets below a gate
     - at most 200 um of span
   * - hold
     - at least 0.064 ns at the fast corner in both modes; the repair on routed wires aims at 0.09 ns on the nominal extraction, which sign-off's fast corner reads up to 30 ps lower, and endpoints under 0.075 ns on sign-off's extraction corners get one cell each
   * - hold buffers
     - at most 1,000
   * - setup
     - at least 0.80 ns at the slow corner at 120 MHz, and +0.15 ns at 140 MHz

Power
-----

Release 1.1 draws 89.5 mW on the workload at the typical corner, 52.1 mW of it in flip-flops and 19.35 mW in the clock tree. The kit has no enable flip-flop, so a register with a load condition holds its value through a multiplexer and is clocked in every cycle. Release 1.2 puts the register banks that load in under half of the cycles on clock gates of their own, with the bank's load condition as the enable, and removes the hold multiplexers. The census of release 1.1 (run record Power census of release 1.1) ranks the banks by the power that a gate saves, net of the gate and of the D-pin power of a stopped flip-flop whose input follows a live bus.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flip-flops
     - Enable
     - Load duty
     - Saving (mW)
   * - mask words
     - 3 a lane
     - 48 each
     - the mask reader's delivery to the lane, at the word's write pointer
     - 0.019
     - 4.8
   * - pixel FIFO entries
     - 16 a lane
     - 8 each
     - the pixel hop's valid bit, at the entry's write pointer
     - 0.058
     - 3.5
   * - page configuration of a lane
     - 1 a lane
     - 79
     - page start
     - 0.000
     - 2.7
   * - packer beat fields and group entries
     - 4 and 3 an ink
     - 16 and 20 each
     - a group taken at the field's position or at a beat's start; a group written at the entry's pointer
     - 0.051, 0.039
     - 4.0
   * - error-line capture, word in use, write slots and read address
     - 9 a lane
     - 60, 60, 10 each, 9
     - read data due; a word taken up; an error emitted to the slot, or a fresh word; a read requested
     - 0.135 to 0.284
     - 5.3
   * - coverage capture and code group output
     - 2 a lane
     - 48, 20
     - read data due; a group moved out
     - 0.050, 0.116
     - 2.0
   * - coverage port registers
     - 5 a store
     - 57, 57, 57, 48, 48
     - a lane's command; a command issued; read data due; a delayed answer
     - 0.05 to 0.22
     - 4.0
   * - mask reader, unpacker and packer output
     - 7
     - 32 to 98
     - host write data, read data due, host read answer; input ready, beat taken, page start; output beat loaded
     - 0.000 to 0.499
     - 2.0
   * - register file
     - 25
     - 2 to 45
     - an allowed write to the register; a mask access started; a read answered
     - under 0.01
     - 1.4

That is 275 gates over 6,043 flip-flops, and the census gives about 29.7 mW of saving, so about 60 mW against the goal of 76.0 mW. The estimate counts the tree as a fixed energy per sink, and the tree behind the gates is built anew. The quantizer's stages load in 93% of the cycles and are not gated, nor is anything inside the lane recurrence: the coverage counts and sums, the carry, the loop outputs and the code grouper's fill register. The register file's channel registers load in half of its cycles and save under 0.1 mW, and also stay as they are.

Every gate is the ``clock_gate`` wrapper, ``sg13g2_slgcp_1`` on IHP and ``sky130_fd_sc_hd__sdlclkp_1`` in the reference, so kit cells stay in the wrappers and the two netlists keep one structure. A bank gate takes its input from the clock that the bank ran on in release 1.1, so a bank behind a lane, unpacker or packer gate sits behind two gates, and it loads in exactly the cycles in which it loaded before. Its ``test_enable`` is ``scan_en``. Its enable is the bank's load condition itself, never a registered copy, because a register would move the load by a cycle. A bank with a reset value also passes edges while its unit's synchronized reset is low. The asynchronous clear needs no edge in silicon, but a two-state simulator sees no falling edge on a reset held from time zero, and such a bank would otherwise start the bench with a random value.

A delivery from outside a lane is the enable of its own bank, and that bank's gate hangs on the ungated clock, so nothing that arrives while a lane's gate is closed is lost. These are the pixel FIFO entries, the mask words, the error-line capture and the coverage capture of each lane, and the registers of the coverage ports, the mask reader and the unpacker's input register. The page configuration, the error word in use, the write slots, the read address and the code group output are loaded by the lane's own work and hang behind its gate, as they did.

The memories' clock pins are hung only on nets of the ungated tree, above every gate, so that a memory sees every edge whatever its neighbouring banks do.

Each gate is placed at its bank and its branch is balanced against the ungated sinks, as the section Clock tree gives.

A gate's clock pin is reached earlier than its bank by the gate (about 0.22 ns at the slow corner) and by one buffer level (about 0.17 ns) for every factor of eight in the bank's size, and the gate's latch needs its enable about 0.2 ns before its edge. The lead is about 0.45 ns for a bank of up to eight flip-flops and about 0.85 ns for the 79 of a page configuration.

.. list-table::
   :header-rows: 1

   * - Enable launched from
     - Example
     - Time to the gate at the slow corner
   * - a ``clk_core`` register
     - a lane's word in use, the deepest, through the hand-shakes of quantizer stages A, B and C
     - 8.333 - 0.25 - 0.85 - 0.2 = 7.0 ns, about 6.7 ns after 5% OCV
   * - an input port
     - the packer's output beat of 67 flip-flops, whose enable holds ``m_axis_tready``
     - 8.333 - 4.2 - 0.25 - 0.85 - 0.2 = 2.83 ns inside the block
   * - a ``clk_core`` register, into a ``clk_axi`` gate
     - the register file's read data, loaded when the mask reader's acknowledge ends an access
     - one core period, 8.333 ns, less the same margins and the 100 ps between the clock ports
   * - a ``clk_axi`` register
     - each register that the host writes
     - the whole 16.666 ns period less the same margins

Hold at a gate's enable is eased by the same lead. Removing a hold multiplexer shortens the path into its flip-flop, and the clocks of the two ends now part above the gate, so hold at the fast corner is repaired by the flow, and the hold buffers are counted in the run record.

Budgets
-------

Every port budget counts from the clock's mean arrival at the port registers, where the constraints set the external delays, so the tree's insertion delay is not part of the figures inside the block. The figures are the 120 MHz grade's, and the section Speed grade of release 1.7 gives the 140 MHz grade's.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - core period, setup uncertainty, hold uncertainty, OCV
     - 8.333 ns, 250 ps, 50 ps, 5% early and late
   * - extra uncertainty between ``clk_core`` and ``clk_axi``
     - 100 ps, the skew allowed between the two clock ports
   * - SRAM read path (512x64, slow)
     - 6.6 ns clock to output, about 1.1 ns left for the wire and setup
   * - contone input
     - 3.3 ns outside, about 4.8 ns inside to the first register
   * - drop output
     - 4.2 ns outside, about 3.9 ns inside from the last register
   * - AXI4-Lite
     - 7.5 ns outside of 16.666 ns, about 8.9 ns inside
   * - scan ports in ``shift``
     - 10 ns outside of 40 ns on each side, a quarter of the shift period, for ``scan_in``, ``scan_out`` and ``scan_en`` (against both clocks)
   * - starting utilization
     - 56% of the core, cells and macros
   * - static IR drop
     - under 3% per rail at the typical corner
   * - routing layers
     - signals Metal1 to Metal5, supplies Metal5 and TopMetal1, no TopMetal2
   * - page rate
     - at least 118.8 Mpixel/s on eight lines of 3,072 pixels, so at most about 250 cycles of turnaround and latency in a page of 24,576 cycles
   * - data transitions
     - at most 1.0 ns in functional mode at every corner: an eighth of the 8.333 ns period, 1.04 ns, rounded down, since release 1.1's worst setup path ran through an ``sg13g2_xor2_1`` with a 1.40 ns output transition that no limit stopped
   * - bank gate enables
     - about 7.0 ns from the launching clock edge to the gate at the slow corner
   * - power
     - at most 76.0 mW on the workload at the typical corner, 15% below release 1.1

Functional ECO of release 1.4
-----------------------------

Release 1.4 adds ``STATUS.PAGE_DONE`` and ``PAGE_COUNT``, raises the revision in ``ID`` and fixes the clear of ``STATUS.FRAME_ERR`` (see the interface specification, Status bits). It is made as an ECO on release 1.3's routed database, and release 1.3's RTL, outline, pins, macro places, power grid, clock tree and flow scripts stay as they are, so that make still rebuilds release 1.3 exactly. The RTL, model and testbench changes are patches in ``eco/`` that make applies to a copy under ``build/eco``.

The change in the RTL is small. The register file gains a second clear register for ``PAGE_DONE``, which takes bit 2 of the write-data register under strobe 0 on a write to ``STATUS``, and hands its reset to the unpacker apart from the clears. The unpacker gains one flip-flop on the ungated core clock for each clear, which holds the clear's value of the previous core cycle, so that a clear acts in the first core cycle of its ``clk_axi`` cycle only. While the register file is in reset both status bits are held at 0. The unpacker also gains ``page_started``, set when a page starts and cleared when it ends, which marks the end of a page also where the next page is already waiting, and the 16-bit page count. Every new ``clk_core`` flip-flop runs on the ungated core clock: ``PAGE_DONE`` and ``FRAME_ERR`` must take a clear while no page is active, and on one tree the new flip-flops find leaves with room and scan neighbours in every ``clk_core`` chain near the unpacker. The unpacker's gated tree reaches only chains 2 to 4, and its leaves there are nearly full, so loading them pushed existing register pairs past the path-skew target. The 17 flip-flops that could run gated cost about 0.07 mW on the ungated clock.

Patch netlist
~~~~~~~~~~~~~

The patched copy is synthesized by release 1.3's synthesis script. Its register record, set beside release 1.3's, gives the new registers by name: 21 of them, 20 on ``clk_core`` and ``done_clear_pulse`` on ``clk_axi``. Each new register's next-state cone is copied from that netlist back to the registers and ports of release 1.3, which it reaches by name. A copied cell whose function and inputs equal those of a cell of release 1.3 is not added, and that cell's output is used.

A changed register keeps release 1.3's next-state cone, and a selector ahead of its D pin gives the new cases their values. The selectors are written by hand in the ECO script from existing signals. A register-file read of word ``w`` is recognized from the read-address register, as a read waiting with no write waiting and bit 11 of the address clear, which is exactly the case in which the read-data register loads a register's value.

.. list-table::
   :header-rows: 1

   * - Register
     - Selector
   * - ``s_axi_rdata[15:0]``
     - ``PAGE_COUNT`` on a read of word 8; on a read of word 1, ``PAGE_DONE`` in bit 2; on a read of word 0, bit 8 cleared and bit 9 set
   * - ``s_axi_rresp[1]``
     - cleared on a read of word 8, which was unmapped
   * - ``u_stream_unpacker.frame_error``
     - ``running & (release_1_3_next | (frame_error & clear_seen))``, where ``running`` is the register file's reset released and ``clear_seen`` the clear's previous value

Release 1.3's write merge keeps the old revision in the bits of ``ID``, which only registers whose gates a write to ``ID`` never opens can load. A reset that test mode hands to a port can end at a clock edge while the gates it holds open pass that edge, so the ECO's proof takes a clear that ends at a clock edge as settled, since in functional mode every reset is released by a synchronizer on its own clock.

The patch netlist holds 21 registers, 63 copied cells and 33 selector cells, 117 cells in all: of the 68 cells in the new registers' cones, 5 were found among release 1.3's cells. A write-data cone of about 500 cells, which a first version of ``done_clear_pulse`` copied because it took the written bit through the register file's merge, was avoided by taking the bit and its strobe from the write-data registers, which is the same for a write to ``STATUS``.

Steps
~~~~~

Each step saves its database and runs with the flow's pinned thread count. The router's incremental mode must see the edits, so steps 1 to 4 run in one session.

1. Insert: the new registers as ``sg13g2_sdfrbp_1`` and the copied cells, connected by name, and the selectors ahead of the changed registers' D pins.
2. Place: each new cell in free sites beside the mean place of the pins it connects, with every cell of release 1.3 locked. A new flip-flop goes three quarters of the way from there to the buffer of the nearest leaf of its clock that has room, since its data paths have time to spare and a long branch delays every sink of the leaf. Fill cells in the way are removed and the gaps filled again.
3. Clock, reset and scan: each new flip-flop on the nearest leaf of its own clock that drives fewer than eight register clock pins and nothing else, counting those already joined, so that no gate or tree level is added; its reset and scan enable from the nearest net of the same tree that drives fewer than eight loads. The 20 new ``clk_core`` flip-flops are spread in groups by place over the seven ``clk_core`` chains, each group ahead of the nearest flip-flop of its chain, which keeps those chains within one flip-flop of each other. ``done_clear_pulse`` joins the ``clk_axi`` part of chain 7 the same way, since a ``clk_axi`` flip-flop in a ``clk_core`` chain would need a lockup latch.
4. Route: only the nets whose pins changed lose their wires, and the router routes them again incrementally.
5. Repair: hold and setup of the changed paths, read at sign-off's extraction corners as release 1.3's hold touch reads them, with a buffer or delay cell beside a pin under 0.075 ns of hold, in both modes, and the new cells' nets routed again.
6. Finish: the final database, DEF, netlist and parasitics under release 1.3's names in the ECO's folder. The GDS, the hand-off views and the project checks then come from release 1.3's own rules, run in a folder whose ``build/flow`` is the ECO's.

ECO targets
~~~~~~~~~~~

The ECO level has its own sign-off configuration with the same limits. Its ``[frozen]`` table keeps release 1.3's ports, pin shapes and order, outline, placement and clock tree, with each new flip-flop listed as an exception, since it joins a leaf of the tree. Sign-off's figures leave fill cells out. The bounds are derived from the patch netlist, with ``N`` = 117 its cells, ``R`` = 40 the repair cells allowed (one for each of the 39 new or changed endpoints) and ``T`` = 226 the nets that the patch's cells and joins touch, counted by the insertion before any routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - every cell of release 1.3 is locked
   * - ``cells_added``
     - 157
     - ``N + R``
   * - ``cells_removed``
     - 0
     - the ECO removes no cell of release 1.3
   * - ``nets_rerouted``
     - 419
     - ``1.5 T + 2 R``: the touched nets, half as many again for nets that the router moves around them, and two nets for each repair cell

It also holds release 1.3's goals (hold at least 0.064 ns at the fast corner, clock skew at most 0.150 ns, power at most 64.25 mW) and release 1.3's own figures: setup at the slow corner at least +0.80 ns, hold at the fast corner at least +0.064 ns in both modes, path skew at most 0.150 ns and every clock-tree pin at most 150 ps at the typical corner.

Next full build of release 1.5
------------------------------

Release 1.5 is a new build of the whole block with release 1.4's function. The project's clock check on release 1.4's layout found 156 nets longer than 200 um below 53 clock gates, the longest 2,087 um below lane 0's gate, because one gate reached registers in several regions from one point. The clock nets routed on the default rule, and the layout held no spare cells and no decoupling cells. Each of these changes base layers or the clock tree that the ECO kept frozen, so release 1.5 is built again from synthesis. The RTL and the testbench take release 1.4's changes, the ECO level leaves the build, and release 1.4 stays buildable from its own commit. The outline, the pins and their LEF shapes, the memory places and the power grid are release 1.4's, so a chip floorplan built for releases 1.1 to 1.4 takes release 1.5 unchanged.

Gates by region
~~~~~~~~~~~~~~~

Every clock gate that had a net over 200 um below it in release 1.4's layout is replaced in the RTL by one ``clock_gate`` instance for each region or stretch of macro edge that its registers occupy. Each copy takes the enable and the test enable of the gate it replaces, so it passes exactly the edges that gate passed, and a bank gate that sat behind a unit gate hangs on the unit's copy in its own region. An edge bank is split by bit slices in a generate loop, one slice for each stretch of the macro's pin edge. The copies are written in the module, so a gate is split in every instance of it, also where release 1.4's net was short (one of the 18 mask-word gates had a long net, and all 18 are split). Because the copies are in the RTL, equivalence, the clock-gating check, the scan capture check and the sky130 reference all see them, and the layout still copies no gate.

Every unit-gate copy keeps ``test_mode`` as its test enable and every bank gate ``scan_en``. The enables below omit the term ``!rst_n`` that opens a bank gate while its unit is in reset, which every bank with a reset value keeps.

.. list-table::
   :header-rows: 1

   * - Gate of release 1.4
     - Copies in release 1.5
     - Each copy clocks
     - Enable
   * - lane, ``g_lane[j].u_lane.u_clock_gate``
     - 7 in the lane (``g_group[k].u_clock_gate``), 23 in the quantizer and 7 in the coverage tracker (``u_quantizer.g_group[k]``, ``u_coverage_tracker.g_group[k]``)
     - in the lane, the pixel FIFO's read side, the code grouper with its group output gate, or one of the five page-configuration gates. In the quantizer, one of 18 groups of registers that are placed together, three of the six write-slot gates, or one of the three word-in-use gates. In the tracker beside its coverage store, the commands, the even or the odd pass sum, or one half of the even or the odd bank
     - the lane's ``clock_enable``
   * - lane page configuration, ``u_lane.u_configuration_gate``
     - 5, ``g_configuration[k].u_configuration_gate``, each behind its own lane copy
     - the lane flag and last column, the thresholds, the levels, the pass count and bias, or the tile offsets, each beside the logic that reads it
     - ``page_start``
   * - error-line capture and word in use, ``u_quantizer.u_capture_gate`` and ``u_word_gate``
     - 4, ``g_capture[s].u_capture_gate``, and 3, ``g_word[s].u_word_gate``, each word slice behind its own quantizer copy
     - 15 bits of the capture or 20 bits of the word, along one stretch of the error line's pin edge
     - ``read_done``, and ``setup | consume``
   * - coverage capture in the tracker, ``u_coverage_tracker.u_capture_gate``
     - 2, ``g_capture[s].u_capture_gate``
     - 24 bits along one half of the coverage store's pin edge
     - ``coverage_valid_read``
   * - mask words, ``u_mask_buffer.g_word[w].u_word_gate``
     - 2 for each word, ``g_word[w].g_half[h].u_word_gate``
     - 24 bits of the word, in one half of the mask buffer
     - ``mask_valid & (write_pointer == w)``
   * - coverage port command, store, capture and delayed answer, ``g_pair[p].u_coverage_port``
     - each command gate kept, with 4 ``g_command[l].g_data[s].u_command_gate``, ``u_address_gate`` with 3 ``g_store[s].u_store_gate``, and 3 each of ``g_capture[s]`` and ``g_delayed[s]``
     - the command's write flag and region, or 12 of its data bits, the store address, or 16 bits of the write data, the capture or the delayed answer, along one stretch of the store's pin edge
     - ``command[l][57]``, ``|issue``, ``|reading``, and ``|(captured & ~captured_waited)``
   * - mask reader capture and write data, ``u_mask_reader``
     - 4 each, ``g_capture[s].u_capture_gate`` and ``g_write_data[s].u_write_data_gate``
     - 16 bits of the read data, or 16 bits of the write data with their two byte strobes, along one stretch of the mask macro's pin edge
     - ``read_issued_store``, and ``host_access & mask_write``
   * - register file read data, mask access and tile offsets, ``u_register_file``
     - 2 ``g_read_data[s].u_read_data_gate`` with ``u_read_response_gate``, ``u_mask_address_gate`` with ``u_mask_data_gate``, and each ink's offset gate kept with ``g_ink[i].u_offset_y_gate``
     - 16 bits of ``s_axi_rdata`` or ``s_axi_rresp``, the mask access's flag, word and half or its data and strobes, and the x or the y offset, each group where it is placed
     - ``answer_here | answer_mask``, ``mask_start_write | mask_start_read``, and an allowed write to the ink's offset register
   * - unpacker, ``u_stream_unpacker.u_clock_gate``
     - 4, ``g_region[r].u_clock_gate``
     - the data side (pixel values and beat half), the control (work and page state, the drain, lanes 3 to 5's valid bits and the limit gate), lanes 0 to 2's valid bits with the configuration gate, and the three work-data gates
     - ``page_active | in_valid | work_valid``
   * - unpacker configuration, input and work, ``u_configuration_gate``, ``u_input_gate`` and ``u_work_gate``
     - the configuration gate kept with ``u_limit_gate``, 2 ``g_input[s]`` with ``u_input_flags_gate``, and 2 ``g_work[s]`` with ``u_work_last_gate``
     - the lane enables and first ink, or the last column and line, and 48 bits of the input or work beat, or its last and user flags
     - ``page_start``, ``s_axis_tready``, and ``opening | in_page``
   * - packer, ``u_plane_packer.u_clock_gate``
     - the gate kept, with 2 for each ink, ``g_ink[i].g_side[s].u_clock_gate``
     - the output valid and the idle flag with the output beat and turn gates, or one ink's FIFO side with its entry gates or its beat side with its field gates
     - ``page_active``
   * - packer output beat, ``u_beat_gate``
     - the gate kept, with ``u_turn_gate``
     - the output beat with its last and user fields at the east pins, or the arbiter's turn
     - ``load & chosen``

The counts are those of ``sg13g2_slgcp_1`` cells in the synthesized netlist, with the copies of unit gates told apart by their name ``u_clock_gate``, and the RTL elaborated with every generate loop unrolled gives the same counts. A lane has 37 copies of its gate, the unpacker 4 and the packer 13.

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Release 1.4
     - Release 1.5
   * - unit gates, or their copies (``u_clock_gate``), on ``clk_core``
     - 8
     - 239
   * - bank gates on ``clk_core``
     - 250
     - 385
   * - bank gates on ``clk_axi``
     - 25
     - 34
   * - all
     - 283
     - 658

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Global placement gives the net below each clock gate a weight of 16, so that the placer keeps a gate's registers together. In a trial of global placement on one netlist of the split, weights of 1, 8, 16 and 32 left 71, 38, 27 and 18 gates whose registers spread over 250 um (width plus height of their bounding box). The worst setup slack after placement with the weight is given in the run record of release 1.5.

Before the tree is built, every clock gate is moved to the mean place of the clock pins that it drives, registers and gates alike. A gate that drives other gates is moved after them, so that it stands among their final places. A copy hangs on the ungated tree, whose buffers carry the distance from the root, and below a gate one buffer stands beside it and at most one level of leaf buffers reaches its registers. The tree is otherwise built and balanced as the section Clock tree gives, with four changes. Each macro's clock lead is aimed at 0.8 ns on the placement estimate, since the routed tree of the split reaches the registers up to 0.2 ns later than that estimate and the lead is judged up to 1.05 ns. The routed balance slows the leaves toward the 99.5th percentile of the latest registers rather than the latest, so that a few late branches do not pull every other leaf after them, and it leaves the spare flip-flops out of its aims. The register pairs are held to 0.125 ns in the balance, since its extraction reads the packer's and the register file's branches up to 30 ps kinder than the hand-off parasitics. Last, a tree buffer that drives one buffer and is driven alone, above a late register whose early partner cannot be slowed, is taken out where its pairs come nearer.

Clock routing rule
~~~~~~~~~~~~~~~~~~

From global routing on, every clock net that reaches no register or memory clock pin routes with double width and double spacing on Metal3 and Metal4. These are the nets from each root through the gates down to the buffers that drive registers. The nets into register and memory clock pins keep the default rule, because they are short and number over a thousand in the narrow channels. The sign-off timer models no crosstalk, so the spacing is a margin against coupling on a tree that is held to 0.150 ns of path skew, and the width is a margin against electromigration on the root nets, which switch every cycle. The run record of release 1.5 gives the tree's wire length by rule and layer, and the congestion with and without the rule.

Spare cells
~~~~~~~~~~~

Groups of spare cells allow a later fix in the metal layers alone. They stand on a grid of about 200 um over the standard-cell area, so every place in it is within about 150 um of a group, and on a grid of about 150 um in the west gap (unpacker and register file) and the east gap (packer), where release 1.4's change landed. A group holds two scan flip-flops with reset, two NAND2, two NOR2, one XOR2, two inverters, one AOI21, one MUX2 and one buffer of drive 4, with three tie-low cells and one tie-high cell of its own, so that no tie drives more than eight pins. Every input is tied and every output is left unloaded. The groups stand in three rows between two TopMetal1 straps, are placed before global placement and fixed, and are kept from repair. Every cell is named ``spare_*``.

In release 1.5 the flip-flops' clocks came from the nearest leaf of the ungated ``clk_core`` tree, because the flow check then reported a tied-low clock pin as an unclocked register. From release 1.6 they are tied low with their data pins (section Closure of the full build of release 1.6). The stitching and the scan checks leave the spares out of the chains by name. The run record of release 1.5 gives the groups by region.

Decoupling cells
~~~~~~~~~~~~~~~~

The kit's decap cells were kept out of the fill on the assumption that they break the Metal1 spacing rule M1.b. A DRC run on a routed release 1.3 with decap cells in every gap found nothing in the Metal1 rules, because the router keeps its Metal1 over the cells' own pins. Decap cells are therefore placed once the hold repair is done, so that they take no site that a repair needs. They fill the free sites beside clock gates, the drivers of clock nets and the lane logic, outwards from each such cell for at most 8.64 um of a gap, and plain fill takes the rest. Sign-off's DRC with the kit's extra rules judges the final layout with them in place. The utilization figures count neither decap nor fill. The run record of release 1.5 gives the number of cells and the capacitance added.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is signed off under the specification's locked limits and these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - setup
     - at least +0.80 ns at the slow corner, as releases 1.3 and 1.4 held
   * - hold
     - at least +0.064 ns at the fast corner in both modes, release 1.1's figure, with at most 1,000 hold buffers
   * - clock skew and path skew
     - at most 0.150 ns at the slow corner, over the registers of each clock and over every pair of registers joined by a path
   * - clock-tree slew
     - at most 150 ps at every pin of both trees at the typical corner, gate copies included
   * - mean insertion delay
     - at most 2.01 ns at the slow corner, release 1.2's figure, which the section Clock tree keeps as its ceiling
   * - data transitions
     - at most 1.0 ns in functional mode at every corner, as the section Budgets derives
   * - power
     - at most 64.50 mW on the workload at the typical corner, release 1.4's 64.09 mW and the trunks that the split moves from gated nets onto the ungated tree (design review, case B-1). The split is costed on a trial tree with the workload's power before the full run, and the run record gives that figure beside the final one
   * - nets below a gate
     - every net within 200 um in the clock check, the repeater spacing of the macro branches
   * - limits and page rate
     - the specification's locked limits unchanged, and at least 118.8 Mpixel/s
   * - scan
     - the shift simulation through all eight chains, with chains 0 to 6 within one flip-flop of each other, and the scan capture check with every gate copy counted
   * - project checks
     - the four-state reset simulation, the clock-gating check with every copy held to its unit's rule, the TopMetal2 spacing, the floorplan check and the hand-off views
   * - layout
     - DRC with the kit's extra rules and no waiver, LVS, antennas, and static IR drop under 3% per rail
   * - output streams
     - identical to those of the sky130 reference netlist synthesized from the same RTL, on the full testbench
   * - coverage and mutants
     - on the testbench that holds release 1.4's tests
   * - equivalence with release 1.4
     - the synthesized netlist proved equal to release 1.4's RTL (commit ``beab12b``) with every clock gate read as an enable (``make split-equivalence``), which shows that the fold and the split changed no function

A copy can stand far from the logic of its enable. Lane 0's code grouper, for example, stood beside the packer in release 1.4's placement, about 1.6 mm from the lane's quantizer, and its copy of the lane's gate needs ``clock_enable`` before the copy's clock edge, which arrives ahead of its registers' edge. The enable budget of the section Power is therefore recomputed at each copy from the gating checks of the final layout, the farthest copies first, and the figures are in the run record of release 1.5.

Closure of the full build of release 1.6
----------------------------------------

Release 1.6 closes release 1.5's build in the same outline, pins, LEF pin shapes, memory places, power grid, spare groups, decap and trunk rule. Release 1.5's release run ended on two goals, power (67.83 mW against 64.50 mW) and clock skew (0.214 ns against 0.150 ns), and the project's clock check failed on one net of 203.9 um below a gate and on five register-file pairs up to 0.162 ns apart. The causes were read on release 1.5's layout before any change, and the run record of release 1.6 gives the readings.

Release 1.5's power on the workload at the typical corner, by class, from sign-off's power run and the final DEF:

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
   * - spare flip-flops, clocked from ungated leaves
     - 198
     - 1.025
   * - clock-tree buffers
     - 2,283
     - 11.940
   * - copies of unit gates (``u_clock_gate``)
     - 239
     - 1.399
   * - bank gates
     - 419
     - 1.137
   * - delay cells of the routed balance
     - 875
     - 1.015
   * - hold buffers
     - 880
     - 0.112
   * - decap, leakage
     - 22,985
     - 0.015
   * - other logic
     - 47,223
     - 9.681
   * - total
     -
     - 67.831

A copy of a unit gate draws 5.85 uW, because its clock pin switches every cycle on the ungated tree and the lanes run almost every cycle on the workload, so a copy saves nothing behind it. The spare flip-flops draw 1.025 mW of their own and load their leaves with about 0.2 mW more. The balance's delay cells, which slow early leaves toward the 99.5th percentile of the latest registers, draw 1.015 mW and gained no path any slack. Decap leakage is negligible.

The global spread of 0.214 ns is set by one spare flip-flop at the early end (0.028 ns of it) and, at the late end, by registers behind the balance's own delay cells (75 of the 97 registers in the latest 1% of ``clk_core``), by a gate behind a gate (20), and by branches with an extra level (2 of ``clk_core``, 2 of ``clk_axi``). No register is late for a long trunk, the edge of the die or a far gate copy. The five failing pairs are those whose capture registers sit behind a delay cell of the balance.

The trunk rule widened only Metal3 and Metal4, and the global router prices a rule's wire by its width and spacing on each layer, so it took the trunks to the cheaper Metal2 and Metal5: release 1.5's routed DEF carries 23 mm of trunk-rule wire on Metal2 and 33 mm on Metal5.

Gate copies from a placement of the per-unit split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit whose gate release 1.5 copied (the quantizer, the coverage tracker and the lane) now names its groups of registers and maps each group to a copy by a table in the RTL (``COPY_OF``), so that the copies can be chosen without touching the registers. The copies were chosen again from a global placement, at the flow's weight of 16, of the per-unit split: one copy of the lane gate for the quantizer, one for the tracker, and one each for the lane's pixel FIFO, code grouper and page configuration, with the edge banks split by bit slice as in release 1.5. On that placement the groups of each unit were merged, nearest first, while the registers and bank gates of the merged group spread over no more than 180 um in every lane (width plus height of their box, a gate below a copy counted at the middle of its bank, where the tree step moves it). The 20 um left to the clock check's 200 um is for the change between that placement and the final one.

The per-unit placement did not gather a unit's registers. A net of 355 quantizer registers at weight 16 pulls little on each, and most groups of the quantizer still spread over 200 to 600 um in it. So few merges fit: the quantizer goes from 23 to 21 copies (the first write-slot copy with the first word-in-use copy, and the last two word-in-use copies), the lane from 7 to 5 (its five page-configuration copies in three), and the tracker keeps 7. The unit copies number 215 against 239. The output beat's bank gate in the packer, whose 68 registers stand in a column along the east pins over about 280 um, is split in two by halves of the data word, which takes the bank gates to 420.

The placement keeps the weight of 16, and a gate whose registers spread over 180 um after global placement gets a weight of 64 in a second global placement, which starts afresh. The cause is a register whose data logic lies far away, such as one quantizer register left 300 um from its 31 neighbours in a first trial. Below a gate one buffer stands beside it and the tree builder adds a level where the bank needs one, before another copy is made. The new netlist's tree was checked on the global-route database before detailed routing: no net below a gate over 200 um.

The netlist is proved equal to release 1.4's RTL with gates read as enables, and the proof is seen to fail on a capture slice given the wrong enable, as in release 1.5. The clock-gating check covers every gate, and the sky130 reference is synthesized from the same RTL.

Spare flip-flops without a clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops' clock pins are tied low, as their data pins are. The flow check's unclocked-register test leaves out exactly the ``spare_*`` registers whose clock and data pins are driven by tie cells, prints their count with the reason, and fails on any other register without a clock. A metal fix that uses a spare flip-flop joins its clock pin to a leaf of the same clock and behind the same gate as the registers around the change, that drives fewer than eight loads, and the block is timed again. The run record gives each group's distance to the nearest such leaf of each clock.

Skew where paths need it
~~~~~~~~~~~~~~~~~~~~~~~~

The global clock skew leaves the sign-off configuration's goals. Aimed at the latest leaf, release 1.5's balance reached 0.146 ns with 2,264 delay cells and 2.13 mW more power, and no path gained slack, since every pair of registers joined by a path is held to 0.150 ns at the slow corner by the clock check. The tree is held by that path-skew rule, by hold at the fast corner in both modes, by the hold-buffer count and by the skew of the registers on port paths, all as sign-off and the clock check measure them. The global spread stays in the README as a figure, and the registers in its latest 1% at the slow corner are listed in the run record with their path from the root.

The routed balance therefore no longer slows early leaves toward the latest registers. It keeps its slew step, its match of the two roots and its pair rounds, which give a leaf a delay cell only where a pair joined by a path stands over the pair aim.

Balance on sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance read its arrivals on the layout tool's own extraction, which on release 1.5's clock nets gave 12 to 14% more capacitance than sign-off's extractor, and the trunk rule's double-width Metal3 and Metal4 at half the resistance, where the kit's extraction rules hold one width a layer and sign-off reads the trunks at that width. That moved the register pairs up to 37 ps either way from sign-off's reading, and the five failing pairs read harsher in the balance, not kinder. The balance therefore writes the routed DEF and extracts it as sign-off does, with 12% more capacitance for the slow corner, so that each net carries the resistance and capacitance that sign-off gives its rule. On release 1.5's routed tree, as the trial tree, its figures then equal sign-off's to 0.01 ps over all 25,970 pairs, so no margin is needed for the extraction.

The pairs are listed as the clock check lists them, from register clock pins at the slow corner without derates, which found 769 pairs that the balance's old list missed. The pair aim is 0.140 ns: 10 ps for what the hold repair and the final stage still move a pair, which was at most 4 ps on release 1.5's pairs over 0.120 ns.

Tree and setup
~~~~~~~~~~~~~~

The tree builder is told that no two cells of the tree may stand more than 800 um apart. Without that limit, a trial tree of the new netlist had one first-level net of 2,291 um across the die, whose far loads saw 0.18 ns of slew at the typical corner; with it, the upper nets stay under 1,000 um. The setup repair at global route aims at 0.9 ns on the global-route estimate, since the lane recurrence came out at 0.64 ns in a trial that repaired only to 0.02 ns. The repairs pass over nets that case analysis or a tie holds constant, while sign-off judges every net's slew, so after the setup repair the global-route stage repairs the ``test_mode`` and ``scan_en`` trees with the case analysis taken off, and gives size 4 to every inverter or buffer of a tie's tree whose net spans over 150 um.

Trunk layers
~~~~~~~~~~~~

The trunk rule stays at double width and spacing on Metal3 and Metal4, and Metal2 and Metal5 are priced at three times the width and spacing for the rule's nets, so that the global router keeps the trunks on Metal3 and Metal4. The clock layer range of Metal3 to Metal4 holds every trunk that feeds no gate. The router takes a gate's clock pin for a register's, so a net into a gate is held by the rule's price alone. All four layers have the same sheet resistance and minimum width in the technology LEF, so the move changes the trunks' delay little. The run record gives the wire by rule and layer before and after.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

The power goal is derived by class from release 1.5's final layout. Memories, flip-flops without the spares, tree buffers, other logic, the balance and hold cells and decap came to 64.27 mW, which the changes leave as they are or lower, so 1.73 mW of the 66.0 mW goal is left for the gates, against release 1.4's 0.79 mW for 283. With 215 copies at 5.85 uW and 420 bank gates at about 2.7 uW the gates draw about 2.4 mW, 0.7 mW over that share, which the balance's dropped padding (1.015 mW in release 1.5) and the spares' leaf load are to repay. The run record gives the classes measured on the final layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - project checks
     - every one passes, the clock check with no net below a gate over 200 um and no pair joined by a path more than 0.150 ns apart at the slow corner
   * - power
     - at most 66.0 mW on the workload at the typical corner
   * - setup
     - at least +0.80 ns at the slow corner
   * - hold
     - at least +0.064 ns at the fast corner in both modes, with at most 1,000 hold buffers
   * - clock-tree slew and insertion
     - every tree pin at most 150 ps at the typical corner, and the mean insertion at most 2.01 ns at the slow corner
   * - data transitions
     - at most 1.0 ns
   * - limits, page rate and scan
     - the specification's locked limits, at least 118.8 Mpixel/s, the shift simulation through all eight chains balanced within one, and the scan capture check with every gate counted
   * - other checks
     - the four-state reset check, the clock-gating check, TopMetal2, the floorplan check and the hand-off views; DRC with the kit's extra rules, LVS, antennas and IR drop; output streams equal to the sky130 reference; coverage and mutants

Speed grade of release 1.7
--------------------------

Release 1.7 adds a 140 MHz speed grade, signed off on the same layout as the 120 MHz grade, so that a six-ink page streams at 140 Mpixel/s. The 120 MHz grade stays the released part and keeps every target of release 1.6. One layout gives the chip team one GDS, LEF, netlist and SPEF, with constraints and timing views for each grade, and the integration notes say which views belong to which grade. Release 1.6's worst setup path keeps +1.058 ns at the slow corner, so its layout would run ``clk_core`` at about 137 MHz with the full uncertainty and OCV.

The layout keeps release 1.6's outline, pins, memory places and power grid. It is built and repaired with the 140 MHz grade's constraints, and the 120 MHz grade is judged on it with its own. Synthesis keeps the 120 MHz constraints, so while the RTL stays release 1.6's, so does the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - 120 MHz grade
     - 140 MHz grade
   * - sign-off level and design file
     - ``halftone_engine``, ``design.json``
     - ``halftone_engine_140``, ``design_140.json``
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/func_140.sdc``, ``constraints/shift_140.sdc``
   * - ``clk_core`` in ``func``
     - 8.333 ns
     - 7.143 ns
   * - ``clk_axi`` in ``func``, divided by two from the source of ``clk_core``
     - 16.666 ns
     - 14.286 ns
   * - both clocks in ``shift``
     - 40 ns
     - 40 ns
   * - port budgets
     - contone 3.3 ns, drop 4.2 ns, AXI4-Lite 7.5 ns, scan 10 ns in ``shift``
     - the same, in ns
   * - uncertainty
     - 250 ps for setup and 50 ps for hold, 100 ps more between the clocks
     - the same
   * - OCV
     - 5% early and late
     - the same

The neighbours' delays are their own wire and logic and do not shrink with the block's clock, so the port budgets keep their values in ns. At the 140 MHz grade ``clk_axi`` runs at 70 MHz, still divided from the source of ``clk_core`` with its rising edges aligned, so every path between the clocks keeps one core period. The bench takes its clock period from the first clock of the design file, which is why the 140 MHz level has a design file of its own.

Budgets inside the block
~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is the period less the port's budget and the setup uncertainty, which is 0.25 ns within a clock and 0.35 ns between the clocks. A path between the clocks has one core period. The memory read counts the 512x64 macro's clock-to-output of 6.6 ns at the slow corner, 6.93 ns with the 5% late derate, and about 0.3 ns of flip-flop setup.

.. list-table::
   :header-rows: 1

   * - Path class
     - Derivation
     - 120 MHz
     - 140 MHz
   * - contone input to its first register
     - ``clk_core`` period - 3.3 - 0.25
     - 4.78 ns
     - 3.59 ns
   * - last register to the drop output
     - ``clk_core`` period - 4.2 - 0.25
     - 3.88 ns
     - 2.69 ns
   * - AXI4-Lite input to its first register, and last register to its output
     - ``clk_axi`` period - 7.5 - 0.25
     - 8.92 ns
     - 6.54 ns
   * - between registers of ``clk_axi``
     - ``clk_axi`` period - 0.25
     - 16.42 ns
     - 14.04 ns
   * - between ``clk_core`` and ``clk_axi``, either way
     - ``clk_core`` period - 0.35
     - 7.98 ns
     - 6.79 ns
   * - between registers of ``clk_core``, the lane recurrence among them
     - ``clk_core`` period - 0.25
     - 8.08 ns
     - 6.89 ns
   * - memory read, from the macro's clock pin to its capture register
     - ``clk_core`` period - 6.93 - 0.25 - 0.3
     - +0.85 ns with no clock lead
     - -0.34 ns with no clock lead

Paths on ``clk_core`` and between the clocks lose the period's 1.19 ns, and paths on ``clk_axi`` alone lose 2.38 ns. Two classes set the grade. Release 1.6's worst setup path takes 7.03 ns of its 8.08 ns (8.333 - 0.25 - 1.058), so at 7.143 ns it would keep -0.13 ns and must gain about 0.28 ns to reach the setup target below. The lane recurrence held the worst paths of the earlier releases and is the first place for that gain. The memory reads no longer fit a cycle without the macros' clock lead, which the next section sets. Clock-gate enables also lose 1.19 ns against the enable budget of the section Power, which leaves 5.84 ns from a ``clk_core`` register and 1.64 ns after the input delay of ``m_axis_tready``, and they lose 2.38 ns where a ``clk_axi`` register launches them.

Memory clock lead
~~~~~~~~~~~~~~~~~

At 7.143 ns a memory read meets setup only through the lead of the macro's clock pin over its capture registers. Through release 1.6 the lead was set by the macros' input hold. At the 140 MHz grade the read path sets a floor of about 0.6 ns at the slow corner on the routed tree, at every macro.

.. list-table::
   :header-rows: 1

   * - Part of the floor
     - Lead
   * - the read with its setup, the -0.34 ns of the table above
     - about 0.35 ns
   * - the setup target of the 140 MHz grade
     - 0.15 ns
   * - wire from the macro's output pins to the capture registers, and the 5% early derate on the capture branch
     - about 0.1 ns
   * - floor
     - about 0.6 ns

The lead takes as much time from the macro's address and write-data paths, which also lose the period's 1.19 ns. On release 1.6's layout at 140 MHz they kept 4.48 to 5.14 ns at leads of 0.49 to 0.83 ns, so the clock check's ceiling of 1.05 ns leaves them over 4 ns, and sign-off judges them. The tree builder aims each macro's lead on the placement estimates so that the floor holds on the routed tree, and the clock check's lead row judges it between 0.6 and 1.05 ns at the slow corner. Input hold at the fast corner gains from the longer lead.

Constraints derived from the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every constraint that follows from the period is derived again for the 140 MHz grade. The ``shift`` constraints carry the functional transition limit as well.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Rule
     - 120 MHz
     - 140 MHz
   * - data transitions
     - an eighth of the core period, rounded down
     - 1.0 ns (1.04 ns)
     - 0.89 ns (0.893 ns)
   * - transitions kept by the repairs after routing
     - 15% inside the limit, for the wire capacitance that sign-off adds at the slow corner
     - 0.85 ns
     - 0.76 ns
   * - maximum delay from ``rst_core_n`` and ``rst_axi_n``
     - one core period
     - 8.333 ns
     - 7.143 ns
   * - scan ports in ``func``, where they are idle
     - a quarter of the core period
     - 2.1 ns
     - 1.79 ns

Release 1.6's worst data transition, 0.887 ns at the slow corner, lies just inside the 140 MHz limit. The one layout is repaired to 0.76 ns, which serves both grades. The setup aim of the repair at global route, 0.9 ns in release 1.6, was set for a target of 0.80 ns. At the 140 MHz constraints it is 0.3 ns (section Layout at the 140 MHz constraints).

Power goal
~~~~~~~~~~

Power is judged at both grades on the workload at the typical corner, with the bench run at each grade's period. On one layout the dynamic power scales with the clock, and leakage is 0.03 mW, so the 140 MHz grade draws 8.333 / 7.143 = 1.167 times the power of the 120 MHz grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - goal at 120 MHz, release 1.6's
     - 66.0
   * - leakage
     - 0.03
   * - goal at 140 MHz, (66.0 - 0.03) x 1.167 + 0.03
     - 77.0
   * - release 1.6 at 120 MHz
     - 65.24
   * - left at 120 MHz for cells added for speed
     - 0.76

Every cell added for speed must fit in that headroom at 120 MHz. Where the 140 MHz closure and a 120 MHz goal conflict, the 120 MHz goal stands and the 140 MHz grade's miss is listed as pending with its figure.

Diagnosis and the recurrence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The work starts with a diagnosis of release 1.6's layout timed with the 140 MHz constraints. It gives the failing endpoints by class (the recurrence, memory reads, memory address and write data, each port, paths inside ``clk_axi``, paths between the clocks and clock-gate enables), the cells, wire, transitions and clock skew of each class's worst paths, and each macro's lead with its read and input slack. Its figures are in the run record of release 1.7.

Layout fixes come first on the recurrence: sizing, the placement of the lane's stage C, and slow nets such as a small gate driving a long net. Where they cannot reach the target, the loop's logic is restructured in the RTL with no added latency, and the diagnosis is the written reason. Registers inside a lane may be added or re-encoded (a pass-equality flag formed in stage B, or a one-hot pass index), but no port, register-file field or cycle at a port changes. Such a change breaks the pairing of registers by name, so it is proved equal to release 1.6's RTL by a sequential equivalence that does not pair registers, or with a register map that the proof states, and the proof is seen to fail once. The changed RTL then runs the full testbench, mutants, coverage and the sky130 reference, and it is synthesized with the 120 MHz constraints as before.

Layout at the 140 MHz constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The diagnosis found the recurrence alone failing, on short paths of small cells, so the layout fix is sizing: the flow reads the 140 MHz constraints from the floorplan on, and the setup repair at global route aims at 0.3 ns on its estimate, which release 1.6's routed stages kept within about 0.1 ns. Placement weighs the recurrence at the 140 MHz period too. No RTL change was needed.

The macros' clock branches have repeaters every 400 um, where they had 200 um. From an upper tree net, a branch with a repeater every 200 um cost more than the net's earlier edge gained, and three error lines stayed near 0.5 ns of lead. The aim stays 0.8 ns on the placement estimates, which the routed tree reads 0.03 to 0.07 ns higher. A long branch is mostly wire, whose delay shrinks less from the slow corner to the fast one than the registers' branches, so the lead shrinks more at the fast corner and input hold is tighter there. The endpoints near the hold goal are therefore read with sign-off's own extractor on the routed DEF, with the capacitance scaled by 1.12 and 0.88, before the last hold cells are placed. The layout tool's own extraction, scaled the same way, read lane 0's error-line inputs 30 ps kinder than sign-off.

The routed balance keeps its steps, with three additions. A buffer of the largest size whose loads still see more than 0.165 ns at the slow corner has its loads split in two, each half behind a buffer of its own at its centre, since its net is too long for any size; a trial's ``clk_axi`` tree had one first-level net of 1,650 um at 0.173 ns at the typical corner. A leaf whose early register needs less delay than a delay cell gives takes its buffer one size smaller, timed in place. A late register behind a buffer that is a gate's only load and drives two registers beside it has that buffer taken out; a trial's latest registers (``in_user`` and ``in_last`` of the unpacker) sat 0.160 ns after the core reset synchronizer's last stage, whose recovery paths reach registers across the whole tree, so that no delay at the synchronizer fitted. The setup kept by a delay cell of the balance is 0.3 ns at 140 MHz (0.85 ns at 120 MHz through release 1.6), and a hold cell is placed where the endpoint keeps 0.5 ns of setup at 140 MHz (1.0 ns at 120 MHz), both twice or more the 140 MHz target.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs both levels on the same GDS, and each level's record is renewed. The hand-off views gain the 140 MHz grade's SDC and timing views, and the views check holds each grade's views to 2% of that grade's period. The 120 MHz grade keeps every target of release 1.6. The 140 MHz grade's setup target is the record check's tolerance, 2% of 7.143 ns or 0.143 ns, rounded up, so that a rebuild within that tolerance cannot fail.

.. list-table::
   :header-rows: 1

   * - Target
     - 120 MHz grade
     - 140 MHz grade
   * - setup at the slow corner
     - at least +0.80 ns
     - at least +0.15 ns
   * - hold at the fast corner in both modes
     - at least +0.064 ns
     - at least +0.064 ns
   * - power on the workload at the typical corner
     - at most 66.0 mW
     - at most 77.0 mW
   * - page rate
     - at least 118.8 Mpixel/s
     - at least 138.6 Mpixel/s, with the bench at 7.143 ns
   * - data transitions
     - at most 1.0 ns
     - at most 0.89 ns
   * - memory clock lead at the slow corner
     - 0.6 to 1.05 ns at every macro, on the one layout
     - the same
   * - clock tree
     - path skew at most 0.150 ns at the slow corner, nets below a gate at most 200 um, every tree pin at most 150 ps at the typical corner, mean insertion at most 2.01 ns at the slow corner, at most 1,000 hold buffers
     - the same
   * - other checks
     - every other target of release 1.6
     - every project check at the grade's own constraints
