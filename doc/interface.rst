Interface and behaviour
=======================

The halftone engine converts a contone page of six 8-bit inks into six planes of 2-bit drop codes. Each ink has its own lane. A lane quantizes its pixels in serpentine order with Floyd-Steinberg error diffusion into four drop sizes (no drop and three drops), and raises or lowers its three thresholds by how far the local drop count of the pixel's print pass sits from the mean of all passes. This document is the specification of what is seen at the ports and registers. The arithmetic in `Lane arithmetic`_ is normative to the bit, and the reference model of the testbench follows it.

Ports
-----

Every input is registered before it reaches logic, except the ready inputs of the output channels (``m_axis_tready``, ``s_axi_bready`` and ``s_axi_rready``), which load the output registers directly. Every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 120 MHz
   * - ``clk_axi``
     - 1
     - in
     -
     - register-file clock, 60 MHz, divided from the source of ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - 1
     - in
     - async
     - register-file reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk_core``
     - two contone pixels (see `Contone input`_)
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk_core``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk_core``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk_core``
     - last beat of a line
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk_core``
     - first beat of a page
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk_core``
     - 32 drop codes of one ink (see `Drop output`_)
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk_core``
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk_core``
     - beat accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk_core``
     - last beat of one ink's line
   * - ``m_axis_tuser``
     - 3
     - out
     - ``clk_core``
     - ink index, 0 to 5
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - 12
     - in
     - ``clk_axi``
     - byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
     - ``clk_axi``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - 32
     - in, out
     - ``clk_axi``
     - write and read data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``clk_axi``
     - byte enables
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2
     - out
     - ``clk_axi``
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
     - ``clk_axi``
     - response handshakes
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - both
     - opens every clock gate and takes each reset straight from its port, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - both
     - eight scan chains, seven on ``clk_core`` and one on ``clk_axi``

The AXI4-Lite interface has no ``AWPROT`` or ``ARPROT``.

Clocks
------

``clk_axi`` runs at half the frequency of ``clk_core`` with its rising edges on rising edges of ``clk_core``. Paths between the two clocks are timed as synchronous and get one core period. The chip must deliver the two clock ports within 100 ps of each other, including variation, and the block's constraints add that skew to the uncertainty of every path between the clocks. In scan shift both clocks run at 25 MHz.

Resets
------

Each reset is active low and is synchronized to its own clock by two flip-flops on assertion and on release, so it acts at a clock edge, two or three edges of its clock after the port changes. Both clocks must run while either reset is asserted. Each reset must be held low for at least 8 ``clk_core`` cycles (66.7 ns, four ``clk_axi`` cycles). The two resets may be asserted and released in any order and in any cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_core_n`` alone
     - ``rst_axi_n`` alone
   * - ``s_axis_tready``
     - 0 while the core is in reset; rises within 4 ``clk_core`` cycles after the synchronized release
     - unaffected
   * - ``m_axis_tvalid``
     - 0 while the core is in reset; a beat not yet accepted is lost
     - unaffected
   * - page in progress
     - abandoned; the next beat that starts a page must carry ``s_axis_tuser``
     - continues with the configuration that it sampled
   * - registers
     - unchanged, except ``PAGE_COUNT``, ``STATUS.PAGE_DONE`` and ``STATUS.FRAME_ERR``, which read 0; ``STATUS.CORE_RESET`` reads 1
     - return to their reset values, except ``PAGE_COUNT``, which is unchanged
   * - AXI4-Lite channels
     - operate; mask-window accesses complete at once with SLVERR (see `Mask window`_)
     - no handshake completes while in reset (``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0); a response not yet accepted is lost
   * - mask tile contents
     - kept
     - kept
   * - mask access in flight
     - completes with SLVERR and read data 0; a write may or may not have changed its word, which then holds either the old or the new value
     - cancelled; a write may or may not have changed its word as for the core reset; no response is given, and no later access receives its data

An access offered in the first cycle after a reset ends is handled normally. An AXI4-Lite channel accepts it once its ready rises, and a page beat is accepted once ``s_axis_tready`` rises.

Contone input
-------------

A beat carries two pixels in bits 95:0. Pixel 0 is in bits 47:0 and comes first in scan order, pixel 1 in bits 95:48. Ink ``k`` of a pixel is in bits ``8k+7:8k`` of its 48 bits. Bits 127:96 are ignored. A line of ``WIDTH`` pixels takes ``WIDTH/2`` beats.

Pixels arrive in serpentine scan order. Line ``y`` of a page (from 0) runs from column 0 to column ``WIDTH-1`` when ``y`` is even, and from column ``WIDTH-1`` down to column 0 when ``y`` is odd. The ``k``-th pixel of line ``y`` in arrival order therefore has column ``x = k`` or ``x = WIDTH-1-k``.

Page framing
~~~~~~~~~~~~

A page holds ``HEIGHT`` lines of ``WIDTH`` pixels. It starts with an accepted beat that has ``s_axis_tuser`` high while no page is open, and is open until its last beat (beat ``HEIGHT*WIDTH/2``) has been accepted. Line ends are counted from ``WIDTH`` alone.

* A beat accepted while no page is open and with ``s_axis_tuser`` low is dropped, and sets ``STATUS.FRAME_ERR``.
* A beat with ``s_axis_tuser`` high inside an open page is taken as an ordinary pixel beat of that page, and sets ``STATUS.FRAME_ERR``.
* ``s_axis_tlast`` high on a beat that is not the last of its line, or low on the last beat of a line, sets ``STATUS.FRAME_ERR``. The line still ends by ``WIDTH``.

The configuration registers are sampled for a page when its first pixel passes to the lanes. That happens once every lane and the plane packer have delivered the whole previous page and any mask write that the core has taken has landed. Until then the first beat is held and ``s_axis_tready`` stays low. A register write answered before the first beat of a page is accepted applies to that page. A write answered after the page's first pixel passed to the lanes applies to the next page. For a write answered between those two events either outcome is allowed.

A page is active (``STATUS.PAGE_ACTIVE``) from the core edge after the one that accepts its first beat until the edge at which it ends (see `Status bits`_).

Drop output
-----------

For every enabled ink and every line, the block sends the line's drop codes in the order in which its pixels arrived, 32 codes a beat. Code ``j`` of a beat is in bits ``2j+1:2j``, and the first code of the line is code 0 of its first beat. A line therefore takes ``ceil(WIDTH/32)`` beats per ink. In the line's last beat the codes past the line's end are 0, and ``m_axis_tlast`` is high. ``m_axis_tuser`` holds the ink index on every beat. A disabled ink produces no beats.

Beats of one ink come in line order. The order between beats of different inks is free. ``m_axis_tvalid`` stays high and the beat stays unchanged until it is accepted.

Drop codes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Level used for the error
   * - 0
     - no drop
     - 0
   * - 1
     - small drop
     - ``L1``
   * - 2
     - medium drop
     - ``L2``
   * - 3
     - large drop
     - ``L3``

Lane arithmetic
---------------

Each enabled ink ``i`` is processed alone, pixel by pixel in arrival order. All values below are integers. ``floor`` rounds toward minus infinity, so ``floor(a/16)`` is an arithmetic right shift by four.

Error diffusion
~~~~~~~~~~~~~~~

Let ``d = +1`` on even lines and ``d = -1`` on odd lines. For the pixel of value ``p`` (0 to 255) at column ``x`` of line ``y``:

1. ``n = N[x]``, the next-line error left for column ``x`` by line ``y-1``, or 0 on line 0 of the page.
2. ``b = p + n``.
3. ``v = b + c``, where ``c`` is the carry left by the previous pixel of the same line, or 0 for the first pixel of a line.
4. ``T1'``, ``T2'`` and ``T3'`` are the biased thresholds of `Pass bias`_. The code is ``q = 3`` if ``v >= T3'``, else ``q = 2`` if ``v >= T2'``, else ``q = 1`` if ``v >= T1'``, else ``q = 0``.
5. ``e = clamp(v - L[q], -512, 511)``, with ``L[0] = 0``.
6. The carry for the next pixel of the line is ``c = floor(7e/16)``.
7. The shares for line ``y+1`` are ``e3 = floor(3e/16)``, ``e5 = floor(5e/16)`` and ``e1 = e - floor(7e/16) - e3 - e5``. Column ``x-d`` receives ``e3``, column ``x`` receives ``e5`` and column ``x+d`` receives ``e1``. A share for a column outside 0 to ``WIDTH-1`` is dropped.

The next-line error ``N[x]`` for line ``y+1`` is the sum of the shares that column ``x`` receives from line ``y``. It always lies within -288 to 288, so it needs no saturation and is stored as a 10-bit two's complement value. With ``n`` in that range, ``b`` lies within -288 to 543 and ``v`` within -512 to 766.

Pass bias
~~~~~~~~~

The pass count is ``P = 2^PASSES`` (1, 2, 4 or 8). The mask tile gives each of 64 by 64 positions a 4-bit value ``m``. Pixel ``(x, y)`` of ink ``i`` uses position ``tx = (x + OX_i) mod 64``, ``ty = (y + OY_i) mod 64``, and its pass is ``s = m mod P``.

Each line is divided into regions of 16 columns (region ``r`` holds columns ``16r`` to ``16r+15``; the last region of a line whose width is not a multiple of 16 is shorter). Each lane keeps, for every region, eight 6-bit per-pass drop counts ``K[0..7]``. On line 0 of a page every count of a region starts at 0. On a later line a region's counts start at ``floor(K/2)`` of the values that the region held at the end of the previous line. Within a line the region's counts grow as its pixels drop.

For the pixel in region ``r`` with pass ``s``, using the region's counts as left by the pixels before it:

1. ``S = K[0] + ... + K[P-1]``.
2. ``dev = K[s] - floor(S / P)``, within -63 to 63.
3. ``bias = floor(dev * 2^SHIFT / 8)`` when ``BIAS.ENABLE`` is 1, else 0. ``SHIFT`` is 0 to 7, so the gain runs from 1/8 to 16.
4. ``Tk' = Tk + bias`` for ``k`` = 1, 2, 3. The compare in step 4 of `Error diffusion`_ is exact over the whole range of ``Tk'``.

After the decision, if ``q`` is not 0 then ``K[s] = min(K[s] + 1, 63)``. A drop of any size counts as one drop.

Counts of passes ``P`` and above stay 0. Because a saturated count does not grow, the pass sum of the next pixel grows only when the count that it adds to was below 63.

Memory layouts
~~~~~~~~~~~~~~

These layouts are visible through the mask window (mask tile) and in the macros' contents (error lines and coverage stores).

.. list-table::
   :header-rows: 1

   * - Store
     - Address
     - Bits
   * - mask tile
     - ``ty*4 + tx/16`` (256 words)
     - position ``tx mod 16`` in bits ``4j+3:4j``, with ``j = tx mod 16``
   * - error line of a lane
     - ``x/6`` (512 words)
     - column ``x mod 6`` in bits ``10j+9:10j``; bits 63:60 are 0
   * - coverage store of lanes ``2a`` and ``2a+1``
     - lane within the pair times 256, plus region ``r``
     - count of pass ``j`` in bits ``6j+5:6j``; bits 63:48 are 0

Register file
-------------

The register file is an AXI4-Lite slave on ``clk_axi`` with a 12-bit byte address. Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes. A write honours ``s_axi_wstrb`` byte by byte, and the check of a value applies to the register's contents after the strobes are merged. A write that a check refuses completes with SLVERR and changes nothing. Reads and writes of an address that no register or the mask window holds complete with SLVERR, and reads return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x48540206
     - block identity; bits 15:8 give the revision (0x02 from release 1.4, 0x01 before) and bits 7:0 the lane count; a write completes with SLVERR
   * - 0x004
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``PAGE_ACTIVE``
   * -
     -
     - 1
     - RO
     - 
     - ``CORE_RESET``, 1 from one core edge after the core reset acts until one core edge after it releases
   * -
     -
     - 2
     - W1C
     - 0
     - ``PAGE_DONE``, set when a page ends (release 1.4); see `Status bits`_
   * -
     -
     - 8
     - W1C
     - 0
     - ``FRAME_ERR``, set by a framing fault of the contone input; see `Status bits`_
   * - 0x008
     - ``WIDTH``
     - 11:0
     - RW
     - 3072
     - pixels in a line; must be even and within 2 to 3,072
   * - 0x00C
     - ``HEIGHT``
     - 15:0
     - RW
     - 1
     - lines in a page; must not be 0
   * - 0x010
     - ``PASSES``
     - 1:0
     - RW
     - 0
     - ``P = 2^PASSES`` print passes
   * - 0x014
     - ``BIAS``
     - 2:0
     - RW
     - 0
     - ``SHIFT``, gain of ``2^SHIFT/8``
   * -
     -
     - 8
     - RW
     - 0
     - ``ENABLE``
   * - 0x018
     - ``INK_ENABLE``
     - 5:0
     - RW
     - 0x3F
     - one bit per ink
   * - 0x01C
     - ``FIRST_INK``
     - 2:0
     - RW
     - 0
     - First ink of a sweep when the block has fewer than six lanes. Lane ``j`` processes ink ``(FIRST_INK + j) mod 8``, and a lane on ink 6 or 7 is idle. With six lanes the register reads 0 and writes are ignored.
   * - 0x020
     - ``PAGE_COUNT``
     - 15:0
     - RO
     - 0
     - pages ended since the last core reset, wrapping from 65,535 to 0 (release 1.4); a write completes with SLVERR
   * - 0x100 + 0x10i
     - ``THRESH_i``
     - 7:0, 15:8, 23:16
     - RW
     - 64, 128, 192
     - ``T1``, ``T2``, ``T3`` of ink ``i``
   * - 0x104 + 0x10i
     - ``LEVEL_i``
     - 7:0, 15:8, 23:16
     - RW
     - 85, 170, 255
     - ``L1``, ``L2``, ``L3`` of ink ``i``
   * - 0x108 + 0x10i
     - ``OFFSET_i``
     - 5:0, 13:8
     - RW
     - 0, 0
     - ``OX_i``, ``OY_i``, the ink's tile offset
   * - 0x800 to 0xFFF
     - mask window
     - 31:0
     - RW
     - kept
     - the mask tile, see `Mask window`_

The registers keep their values through a core reset and can be read and written while the core is in reset, except ``PAGE_COUNT``, ``STATUS.PAGE_DONE`` and ``STATUS.FRAME_ERR``, which the core holds. Values are not checked against each other, so thresholds and levels need not rise with ``k``.

Status bits
~~~~~~~~~~~

``PAGE_COUNT`` and the bits of ``STATUS`` are core registers. A read of ``STATUS`` or ``PAGE_COUNT`` returns the value of every bit just before the ``clk_axi`` edge at which ``s_axi_rvalid`` rises. The core edges below are ``clk_core`` rising edges.

A page ends at the core edge at which it has left the block: its last pixel has passed to the lanes, and every lane, with its memory write-backs issued, and the plane packer have then been idle for the settle count of 15 cycles (see `Latency`_). ``PAGE_ACTIVE`` falls at that edge, unless the first beat of the next page has already been accepted, in which case ``PAGE_ACTIVE`` stays 1 and the next page starts at the same edge or, behind a landing mask write, later. A page with inks ends 18 to 32 cycles after its last drop beat is accepted.

With every ink disabled, a page of one beat ends at the fourth core edge after its start, and a longer page at the fourth core edge after the edge that accepts its last beat or the sixth after its start, whichever is later. The start is the second core edge after the edge that accepts the page's first beat on an idle block past its first page after a core reset, the sixteenth on the first page after a core reset, and for a page whose first beat is accepted while the previous page is active, the edge given above at which that page starts.

At the edge at which a page ends, ``PAGE_DONE`` is set and ``PAGE_COUNT`` rises by one. A page that a core reset cuts short does not end, sets nothing and is not counted.

A framing fault (see `Page framing`_) sets ``FRAME_ERR`` at the core edge at which the unpacker takes the beat from its input register. For a beat accepted while no page is open and the unpacker holds no beat, that is the first core edge after the edge that accepts it. For any other beat the edge lies after the edge that accepts the beat and no later than the edge that accepts the next beat or, for a page's last beat, the edge at which the page ends.

A write of 1 to bit 2 or bit 8 of ``STATUS`` clears that bit at exactly one core edge, the first after the ``clk_axi`` edge at which ``s_axi_bvalid`` rises for the write. That core edge lies in the middle of the next ``clk_axi`` cycle. A set at the same core edge wins, and the bit stays 1. A set at the following core edge, which is the next ``clk_axi`` edge, is kept as well. A write of 0 to either bit changes nothing.

.. note::

   In release 1.3 a clear of ``FRAME_ERR`` acted at both core edges of that ``clk_axi`` cycle, so a framing fault at the first of them was lost, and a framing fault while the register file was in reset set the bit. Release 1.4 fixes the first and holds the bit clear in the second case.

.. list-table::
   :header-rows: 1

   * - Event
     - ``PAGE_DONE``
     - ``FRAME_ERR``
     - ``PAGE_COUNT``
   * - core reset (``rst_core_n``)
     - 0
     - 0
     - 0
   * - register-file reset (``rst_axi_n``)
     - held at 0 while the register file is in reset, and a page that ends then does not set it
     - held at 0 while the register file is in reset, and a fault then does not set it
     - unchanged, and pages that end then are counted
   * - set and clear at the same core edge
     - stays 1
     - stays 1
     - 
   * - page end and count at 65,535
     - set
     - 
     - 0

The register file's reset holds both bits at 0 at every core edge after the ``clk_axi`` edge at which its synchronized reset asserts, up to and including the edge at which it releases (see `Resets`_). A set at the next core edge is kept. The core reset clears the three at the ``clk_core`` edge at which its synchronized reset asserts.

Write and read channels
~~~~~~~~~~~~~~~~~~~~~~~

The write address and write data are accepted independently and held until both are present. The slave then performs the write and gives one response, and it takes no further write until the response has been accepted. A read is accepted and answered the same way, one at a time. When a write's address and data and a read's address have all been accepted and neither has been performed, the write is performed first, so a read of the same address returns the written value. A read accepted before the last handshake of a write may return the value before or after that write. Register accesses complete within four ``clk_axi`` cycles of the cycle in which the access is offered while its channel holds no response. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high, with the response unchanged, until accepted.

Mask window
~~~~~~~~~~~

The window maps the 256 words of 64 bits of the mask tile onto 512 32-bit registers. Address ``0x800 + 8w`` holds bits 31:0 of word ``w`` and ``0x804 + 8w`` holds bits 63:32. A write changes only the bytes that ``s_axi_wstrb`` enables, through the memory's bit mask. Accesses pass through the mask store's own port in its register-file slots, so they take longer than register accesses (up to 24 ``clk_axi`` cycles).

* A mask write that reaches the core while a page is active completes with SLVERR and changes nothing. A mask write that reaches the core while no page is active lands, and the first pixel of a page accepted afterwards waits until it has landed. Either way the response tells which happened.
* A mask read returns the tile's current contents, also while a page is active.
* Any mask-window access while the core is in reset completes at once with SLVERR. A read then returns 0.
* The tile's contents survive both resets, and are undefined after power-up.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - register-file read and write pending together
     - the write first
   * - mask read from the register file and lane reads of the mask store
     - fixed slots, six for the lanes and two for the register file in every eight core cycles; neither waits for the other beyond its slot
   * - mask write and the first beat of a page
     - decided in the core at one clock edge; the write lands before the page's first pixel, or the write gets SLVERR
   * - configuration write during a page
     - takes effect at the next page (see `Page framing`_)
   * - ``STATUS.FRAME_ERR`` or ``STATUS.PAGE_DONE`` set at the core edge at which a write of 1 clears it
     - it stays set (see `Status bits`_)
   * - ``STATUS.FRAME_ERR`` or ``STATUS.PAGE_DONE`` set while the register file is in reset
     - it stays clear

Throughput
----------

With the source always valid and the sink always ready, every enabled lane takes one pixel per core cycle within a line. A line turnaround costs a lane at most 16 cycles. On a page of eight lines of 3,072 pixels the page rate, the page's pixels times 1000 over the nanoseconds from the first accepted input beat to the last accepted output beat, is at least 118.8 Mpixel/s.

Latency and buffering
---------------------

The figures below hold with the source always valid and, for latency, the sink always ready. Cycles are counted in ``clk_core`` from the rising edge at which the page's first beat is accepted, and the cycle after that edge is cycle 1. They apply to a page whose enabled inks have tile offsets ``OX_i`` that are multiples of 16, with lines of 32 pixels or of at least 64 pixels for latency and of at least 128 pixels for buffering.

Mask slots
~~~~~~~~~~

The lanes read the mask tile in a fixed schedule of eight cycles, in which lane ``j`` has slot ``j`` (with six lanes, lane ``j`` is ink ``j``). The schedule starts with the core reset. Let ``n`` be the number of cycles from the first rising edge of ``clk_core`` at which ``rst_core_n`` is high after a reset to the edge at which the page's first beat is accepted. A release that does not meet the synchronizer's setup time at that edge counts from the next edge. A lane waits ``w`` cycles, 0 to 7, for the slot of its first tile word:

.. list-table::
   :header-rows: 1

   * - Page
     - Wait ``w`` of the ink on lane ``j``
     - First drop beat of the ink offered in cycle
   * - started on an idle block
     - ``(j - n - 3) mod 8``
     - ``49 + w`` (49 to 56)
   * - first page after a core reset
     - ``(j - n - 1) mod 8``
     - ``63 + w`` (63 to 70)

``m_axis_tvalid`` for that beat rises one cycle earlier, at the end of cycle ``48 + w`` or ``62 + w``. The lanes have different slots, so with several inks their first beats are offered in different cycles and none waits for another at the output.

Latency
~~~~~~~

The latency of a page on an idle block adds up from the stages of the data path, in rising edges after the accepting edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - the beat enters the unpacker's input register
   * - 1
     - the beat moves to the work register
   * - 2
     - the page starts (the settle count has already reached 15)
   * - 3, 4
     - every lane samples the page's configuration, then raises its first tile-word request
   * - ``5 + w``
     - the mask reader takes the request in the lane's slot
   * - ``7 + w``
     - the tile word arrives, after the store read and the capture register
   * - ``9 + w`` to ``11 + w``
     - the first pixel, waiting in stage A since edge 7, passes stages B and C and the decision
   * - ``42 + w``
     - the decision of pixel 32, one pixel a cycle after the first
   * - ``44 + w``, ``45 + w``
     - the fourth code group leaves the code grouper and its hop register
   * - ``47 + w``, ``48 + w``
     - the packer completes the beat and loads its output register

The beat is offered in cycle ``49 + w``. The first pixel reaches its lane's FIFO at edge 6 and waits for the tile word, and the input keeps up with the lane from then on, because the unpacker takes a beat every other cycle.

The first page after a core reset starts 14 cycles later. The reset clears the settle count, which must reach 15 before a page starts, and the unpacker's clock is gated while the block is idle, so the count starts only when the first beat is accepted. The page therefore starts at edge 16, and its first beats are offered in cycle ``63 + w``, however long the block was idle before.

A page whose first beat arrives while the previous page is active waits in the unpacker's registers with ``s_axis_tready`` low. It starts when the previous page ends (see `Status bits`_), and its first drop beats follow the start by ``47 + w`` cycles, as on an idle block.

A tile offset ``OX_i`` that is not a multiple of 16 shortens the first tile segment of the line, and the lane can wait in mid-line for its second tile word, which comes one slot period after the first.

Input buffering
~~~~~~~~~~~~~~~

With ``m_axis_tready`` held low from before a page's first beat, the block accepts a fixed number of beats of the page, and then ``s_axis_tready`` stays low until the sink takes beats again. The page then completes unchanged.

.. list-table::
   :header-rows: 1

   * - Enabled inks
     - Beats accepted
     - Pixels held in the lane that stops the input
   * - one
     - 62
     - 124
   * - two to six
     - 46
     - 92

A lane that stops the input holds its pixels as follows: 32 codes in the output register, 32 in the packer's assembled beat, 24 in the packer's three group entries (the lane's credits), 16 in the code grouper's fill and output registers, 3 in the quantizer's stages A to C, 13 in the pixel FIFO, and 4 in the unpacker's input and work registers. With two or more inks the output register holds the beat of one ink only. Every other lane is full 32 codes sooner, so the input stops after 92 pixels. The lane whose beat is in the output register then holds its 88 codes in the packer and nothing in its FIFO.

The pixel FIFO has 16 entries, and its ready falls once 10 are in use, keeping a margin of 6. Ready is a register and reaches the unpacker through a hop, and a pixel that the unpacker sends reaches the FIFO through its pixel register and a hop, so the three pixels sent while the fall is on its way still arrive and 13 entries are in use. The other three entries of the margin are not reached at one pixel a cycle.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are held at 0. With ``test_mode`` at 1 every clock gate is open and each synchronized reset is replaced by its port, so the scan tester controls the resets directly. ``scan_en`` at 1 shifts the eight chains, ``scan_in[k]`` to ``scan_out[k]``. The chains are inserted after synthesis, and in the RTL ``scan_out`` is tied to 0.
