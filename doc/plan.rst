Design plan
===========

The halftone engine is one flat level, ``halftone_engine``, on IHP SG13G2 at 120 MHz at the slow corner (1.08 V, 125 C). Six lanes, one per ink, each take one pixel per core cycle, so a six-ink page streams at 120 Mpixel/s. The ports, registers and arithmetic are specified in the interface document. This document gives the architecture, the memories, the floorplan, the clocks and the budgets behind them. The same RTL with sky130 wrappers is synthesized on sky130_fd_sc_hd at 85 MHz as the reference netlist.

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

Every SRAM output goes straight into a capture register, loaded only in the cycle after a read. The 512x64 macro's clock-to-output is up to 6.6 ns at the slow corner, which leaves about 1.1 ns of the 8.333 ns period for the wire and setup after 5% OCV and 250 ps of uncertainty, so the capture registers are placed at the macro pins.

Clocks, resets and scan
-----------------------

``clk_core`` enters from the south and drives one tree for the lanes, the unpacker, the packer, the mask reader and all ten macros. ``clk_axi`` enters from the south and drives the register file alone. The two clocks are timed together, and every path between them has one core period. Each lane has its own clock gate, open while the lane is enabled and has work, and the unpacker and packer are gated by page activity. A coverage store's clock is not gated. The trees are balanced to each other, the registers on each port interface are held within 300 ps of the mean arrival, and each macro's clock pin is reached about 0.5 ns before the registers around it, which serves both the read path and the macros' input hold of up to 1 ns.

Each reset passes through a two-flop synchronizer of its own clock on assertion and on release, so it acts at a clock edge and never cuts a handshake, an SRAM access or a path between the clocks. Its minimum length of eight core cycles covers the synchronizer of the slower clock with a cycle to spare.

Scan is full, in eight chains: seven on ``clk_core`` and one on ``clk_axi``, balanced by length. Flip-flops are swapped for ``sg13g2_sdfrbp_1`` after the floorplan and stitched by location after global placement. A lockup latch would be inserted wherever a chain changes clock, and the chains are split by clock so that none does. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 by case analysis, ``test_mode`` opens every clock gate and hands each synchronized reset to its port, and no chain ends on a synchronizer's first stage.

Budgets
-------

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
   * - starting utilization
     - 56% of the core, cells and macros
   * - static IR drop
     - under 3% per rail at the typical corner
   * - routing layers
     - signals Metal1 to Metal5, supplies Metal5 and TopMetal1, no TopMetal2
   * - page rate
     - at least 118.8 Mpixel/s on eight lines of 3,072 pixels, so at most about 250 cycles of turnaround and latency in a page of 24,576 cycles
