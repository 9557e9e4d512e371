Units and internal interfaces
=============================

The block is one flat level, ``halftone_engine``, with the parameter ``LANES`` (4 to 6, set to 6). Lane ``j`` processes ink ``(FIRST_INK + j) mod 8``, and a lane on ink 6 or 7 is idle. With six lanes ``FIRST_INK`` is 0, so lane ``j`` is ink ``j``. All units but the register file run on ``clk_core``. The behaviour at the ports is specified in the interface document, and this one fixes how the units divide the work and what passes between them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Content
   * - ``u_reset_sync_core``, ``u_reset_sync_axi``
     - ``reset_sync``
     - two-flop synchronizer of each reset, bypassed by ``test_mode``
   * - ``u_stream_unpacker``
     - ``stream_unpacker``
     - input register, page and line framing, page start and drain, pixel delivery to the lanes
   * - ``g_lane[j].u_lane``
     - ``halftone_lane``
     - pixel FIFO, clock gate, bias unit, quantizer, coverage tracker, error line, code groups
   * - ``g_lane[j].u_lane.u_error_line``
     - ``sram_512x64``
     - the lane's error line
   * - ``g_pair[a].u_coverage_port``
     - ``coverage_port``
     - lanes ``2a`` and ``2a+1`` onto one coverage store (``u_store``, ``sram_512x64``)
   * - ``u_mask_reader``
     - ``mask_reader``
     - the mask store (``u_store``, ``sram_256x64``), its eight-slot schedule and the register-file port
   * - ``u_plane_packer``
     - ``plane_packer``
     - per-ink group FIFOs, 32-code beats, output arbitration and the output register
   * - ``u_register_file``
     - ``register_file``
     - AXI4-Lite slave on ``clk_axi``
   * - ``u_hop_*``
     - ``hop_register``
     - registered hops on long routes, without back-pressure

Inside each wrapper the kit cell is the instance ``u_macro`` (SRAMs) or ``u_cell`` (clock gates). Kit cells appear only in the two wrapper sets, ``rtl/ihp`` and ``rtl/sky130``, which have the same module names and ports.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``sram_512x64``, ``sram_256x64``
     - ``clk``, ``enable``, ``write``, ``address``, ``write_data[63:0]``, ``write_bytes[7:0]``, ``read_data[63:0]``
     - one access per cycle when ``enable`` is 1; a read's data is valid only in the cycle after the read, so the caller loads it into a register then and never later
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - latch-based gate (IHP ``sg13g2_slgcp_1``)

Pixel delivery
--------------

The unpacker sends pixels to each enabled lane as ``pix_valid`` with ``pix_value[7:0]``, one pixel per cycle at most. Before the first pixel of a page it sends ``page_start`` to every lane, with each lane's ``lane_enable``. A lane samples its configuration inputs at ``page_start`` and keeps them for the page. It counts columns and lines itself from the sampled width.

A lane raises ``pix_ready`` (a register) while its pixel FIFO has more than ``PIX_MARGIN`` free entries. The unpacker sends a pixel only when every enabled lane showed ``pix_ready``, so the margin covers the hops in both directions. ``lane_idle`` (a register) is 1 when the lane holds no pixel, has sent every code group and has issued every memory write-back of the page.

Code groups
-----------

A lane sends its codes in groups of eight as ``group_valid`` with ``group_codes[15:0]`` (code ``k`` in bits ``2k+1:2k``), ``group_count[2:0]`` (codes in the group minus one) and ``group_last`` (the group ends a line). Only a line's last group can hold fewer than eight codes. Flow control is by credits. The lane starts a page with ``CREDITS`` credits, spends one per group, and gets one back for each ``group_credit`` pulse. The packer returns a credit when a group leaves its FIFO.

Mask reads
----------

A lane requests a mask word with ``mask_request`` and ``mask_address[7:0]``, both registers held until ``mask_grant``. The mask reader samples lane ``j``'s request in slot ``j`` of its eight-cycle schedule and pulses ``mask_grant[j]``. The word follows a fixed number of cycles later as a pulse of ``mask_valid[j]`` with ``mask_data[63:0]``, which is shared by all lanes. The lane lowers its request in the cycle after the grant, and slots of one lane are eight cycles apart, so no request is served twice. Slots 6 and 7 serve the register file.

Coverage store access
---------------------

A lane issues coverage commands as a pulse of ``coverage_valid`` with ``coverage_write``, ``coverage_region[7:0]`` and ``coverage_data[47:0]``, at most one command in two cycles. The coverage port never refuses a command. It serves the two lanes of the pair in alternate cycles and keeps each lane's commands in order, so a read that follows a write of the same region returns the written counts. A read returns ``coverage_valid_read`` with ``coverage_read_data[47:0]`` after a fixed latency that depends on the hops on the lane's route.

Register-file port of the mask store
------------------------------------

The register file on ``clk_axi`` and the mask reader on ``clk_core`` use a four-phase handshake timed as a synchronous crossing. The register file raises ``mask_request`` with ``mask_write``, ``mask_word[7:0]``, ``mask_half``, ``mask_write_data[31:0]`` and ``mask_write_bytes[3:0]`` held stable, only while ``mask_acknowledge`` is low. The mask reader serves it in a register-file slot, refuses a write while a page is active, and raises ``mask_acknowledge`` with ``mask_error`` and ``mask_read_data[31:0]``. The register file completes the AXI4-Lite response and lowers its request, and the mask reader then lowers the acknowledge. A register-file reset lowers the request at once. A request that is no longer raised when its access ends gets no acknowledge, so a new request can never receive old data. ``mask_write_pending`` tells the unpacker that a write has been taken and has not landed, and holds back the next page's first pixel.

Lane ports
----------

.. code-block:: verilog

   module halftone_lane #(
       parameter CREDITS = 4,
       parameter PIX_DEPTH = 16,
       parameter PIX_MARGIN = 6
   ) (
       input  wire        clk,                  // ungated clk_core
       input  wire        rst_n,                // synchronized core reset, used as asynchronous clear
       input  wire        test_mode,            // opens the lane clock gate
       input  wire        scan_enable,          // opens the bank clock gates
       input  wire        page_start,           // one-cycle pulse before a page's first pixel; sample cfg_*, drop mask words, y = 0
       input  wire        lane_enable,          // valid with page_start: the lane's ink is enabled for this page
       input  wire [11:0] cfg_width,            // even, 2..3072
       input  wire [1:0]  cfg_passes,           // P = 2^cfg_passes
       input  wire        cfg_bias_enable,
       input  wire [2:0]  cfg_bias_shift,
       input  wire [23:0] cfg_thresholds,       // T1 7:0, T2 15:8, T3 23:16
       input  wire [23:0] cfg_levels,           // L1 7:0, L2 15:8, L3 23:16
       input  wire [5:0]  cfg_offset_x,
       input  wire [5:0]  cfg_offset_y,
       input  wire        pix_valid,
       input  wire [7:0]  pix_value,
       output wire        pix_ready,            // register: more than PIX_MARGIN free FIFO entries
       output wire        group_valid,
       output wire [15:0] group_codes,
       output wire [2:0]  group_count,
       output wire        group_last,
       input  wire        group_credit,
       output wire        lane_idle,            // register
       output wire        mask_request,         // register, held until mask_grant
       output wire [7:0]  mask_address,         // register
       input  wire        mask_grant,
       input  wire        mask_valid,
       input  wire [63:0] mask_data,
       output wire        coverage_valid,       // at most one command in two cycles
       output wire        coverage_write,
       output wire [7:0]  coverage_region,
       output wire [47:0] coverage_data,
       input  wire        coverage_valid_read,
       input  wire [47:0] coverage_read_data
   );

Reset synchronizers
-------------------

Each reset port passes through ``reset_sync``, which holds two flip-flops of the reset's own clock and has no asynchronous clear. A reset therefore reaches the logic at a clock edge, both when it is asserted and when it is released. The synchronized reset is the asynchronous clear of every register downstream. With ``test_mode`` at 1 the output is taken from the port instead.

Stream unpacker
---------------

The input register and ``s_axis_tready`` run on the free-running core clock. Ready is a register that falls for one cycle after every cycle in which it was high. This still accepts a beat every two cycles, which is the rate that one pixel per lane per cycle needs, and no input passes through logic ahead of its register. The rest of the unit runs behind its own clock gate (``u_clock_gate``), which is open while a page is active or a beat is held.

A beat leaves the input register for the work register when the work register is free. It is framed at that point: a beat outside a page with ``s_axis_tuser`` low is dropped, and a beat with ``s_axis_tuser`` high opens a page. The first beat of a page waits in the work register, with ready low, until the drain counter has seen every lane and the packer idle for 15 cycles after the last pixel and no mask write is pending. The unpacker then sends ``page_start`` for one cycle. In that cycle every lane and the unpacker sample the configuration from the register file at the same clock edge. The first pixel follows in the next cycle.

A pixel is sent when every enabled lane showed ``pix_ready``. Disabled lanes are neither written nor waited on. Framing faults set ``STATUS.FRAME_ERR``, which a set holds against a clear in the same cycle. In release 1.4 the unpacker keeps each clear from the register file for one core cycle in a flip-flop on the ungated clock and lets it act only where it was absent in the cycle before, holds ``FRAME_ERR`` and ``PAGE_DONE`` at 0 while the register file is in reset, and marks a page's end with ``page_started``, which a page start sets and the page's end clears, so that ``PAGE_DONE`` and ``PAGE_COUNT`` see every page, also one whose successor already waits.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - input to first pixel of a page
     - 4 cycles when the previous page has drained
   * - drain time
     - 15 cycles of idle lanes and packer after the last pixel
   * - pixel rate
     - one per cycle to every enabled lane

Plane packer
------------

Each lane has a group FIFO of ``CREDITS`` entries and a 64-bit beat assembly. A group leaves its FIFO when the assembly has room, and a ``group_credit`` pulse goes back to the lane. Codes past a line's end are written as zero. A beat is complete after four groups or after the group that ends a line, and its ``m_axis_tlast`` is set in that case. The output register is loaded whenever it is empty or ``m_axis_tready`` is high, from the complete beat that a round-robin pointer picks. The choice is made from registered state only, so ``m_axis_tready`` drives only the output register, the complete flags and the pointer. ``m_axis_tuser`` is the lane index plus the sampled first ink. The packer is gated by page activity, because the unpacker keeps the page active until the packer is idle.

Mask reader
-----------

The mask store has one port and a fixed schedule of eight slots. In slot ``j`` below ``LANES`` the reader takes lane ``j``'s request, and slots 6 and 7 serve the register file. Every store input comes from a register. The capture register at the macro output is loaded only in the cycle after a read, and it drives ``mask_data`` to all lanes.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - request taken at the end of its slot
     - 0
   * - ``mask_grant[j]`` high
     - 1
   * - ``mask_valid[j]`` high, word in ``mask_data``
     - 3
   * - register-file answer (``mask_acknowledge``)
     - 3, after a wait of at most 8 cycles for a slot

A mask write is refused with ``mask_error`` when it reaches its slot while ``page_active`` is high. An accepted write lands at the next store edge, and ``mask_write_pending`` is high until then, which holds back the next page's first pixel.

Register-file port of the mask store
------------------------------------

The register file raises ``mask_request`` with the access fields only while ``mask_acknowledge`` is low. The mask reader answers with the acknowledge, the error flag and the read data three cycles after the slot, and only if the request stayed high during the whole access. The register file then completes the AXI4-Lite response and lowers the request, and the mask reader lowers the acknowledge in the next core cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the handshake
   * - ``rst_core_n``
     - the mask reader drops the access and the acknowledge at a clock edge; the register file sees the core in reset from a register one core cycle later, completes the access with SLVERR and read data 0, and answers every later mask access at once with SLVERR
   * - ``rst_axi_n``
     - the request falls at a ``clk_axi`` edge; the mask reader marks the access cancelled and gives no answer; a new request waits for the acknowledge to be low, so it never receives the old data

Coverage port
-------------

Two lanes share one coverage store and are served in alternate cycles. Each lane has one waiting command register, which is enough at one command in two cycles, so commands of one lane stay in order. The store address is the lane within the pair times 256 plus the region. A read that did not wait for its cycle is delayed by one more cycle in a register that both lanes share, so the read latency is fixed.

.. list-table::
   :header-rows: 1

   * - Route
     - Hops each way
     - ``coverage_valid_read`` after ``coverage_valid``
   * - lanes 0, 1, 2, 4, 5
     - 0
     - 5 cycles
   * - lane 3, through the east gap
     - 1
     - 7 cycles

Register file
-------------

The register file is an AXI4-Lite slave on ``clk_axi``. Address, data and read address are each taken into a register when their ready is high, and each ready falls for a cycle after it was high. A write is performed once both halves are present and takes priority over a waiting read. A register access is answered at the first ``clk_axi`` edge after its last handshake. Responses stay valid until accepted, and no further write or read is taken until then. Mask-window accesses use the port above. ``STATUS.PAGE_ACTIVE``, ``STATUS.CORE_RESET`` and ``STATUS.FRAME_ERR`` are read from core registers over the synchronous crossing. The configuration goes to the unpacker and to the lanes, with lane ``j`` given the registers of its ink. A ``clk_axi`` reset also clears ``STATUS.FRAME_ERR``, because its reset value is 0. In release 1.4 the register file also reads ``STATUS.PAGE_DONE`` and ``PAGE_COUNT`` from the core beside ``STATUS``, and hands the unpacker its two clears and its reset apart.

Routes and sizing
-----------------

Every long route has one ``hop_register`` stage. Pixels go out from the unpacker, ``pix_ready`` and ``lane_idle`` come back, code groups go east to the packer, credits come back, and the packer's idle flag goes west. All lanes see the same latencies.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``PIX_DEPTH``
     - 16
     - ten entries above the margin cover the six-cycle round trip, so a lane's FIFO does not run dry when ready rises again
   * - ``PIX_MARGIN``
     - 6
     - ``pix_ready`` is computed from the level after the current write, and the unpacker sees it through a hop, so the pixels sent in the three cycles before it sees a fall still arrive (send register, hop, FIFO write); the other three entries are spare, and with the sink stalled 13 entries are in use
   * - ``CREDITS``
     - 3
     - a credit returns within 6 cycles, or 12 when six inks complete a beat together, and a lane spends one per 8 pixels

Lane pipeline
-------------

A lane takes one pixel per cycle through five registered stages. Everything that does not depend on the previous decision is computed before the loop stage. The loop stage compares the carried error against both threshold variants, and the previous pixel's drop picks one of them late. In parallel it forms the four candidate errors and carries, and then selects one of each by the code. Each count bank keeps its pass sum in a register, so the bias needs no adder tree. The distribution stage accumulates the next line's shares in a two-column window and assembles each six-column word in the error line's write-data register. The next line reads its first word from that register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Computes for the next stage
   * - A
     - pixel, column, word and position, direction, line flags
     - line error, pass, b = p + n, threshold gaps T - b
   * - B
     - b, gaps, pass, region
     - b - L for each level, both biased threshold variants from the region's counts, the pending flag
   * - C
     - threshold variants, candidate bases, pending flag
     - the loop: code, error and carry
   * - loop
     - carry, previous drop, error, code
     - 3/16, 5/16 and the remainder for the next line
   * - D
     - two-column window, word assembly, error line port
     - one write per completed word

A line turnaround costs five to seven cycles. The first pixel of the new line waits in stage A until the last word of the old line has been assembled, and then loads it from the write-data register. The coverage tracker writes back the last region and halves both count banks, which already hold the new line's first two regions, so the new line reads neither of them from the store. The mask buffer holds three words and requests ahead in scan order, prefetching the first word of the next line. The pixel FIFO write side, the mask word buffer, the SRAM capture registers and the credit counter run on the ungated clock. The lane clock gate closes only with the FIFO empty and nothing pending.

Register banks that load in under half of the cycles are clocked through a bank gate of their own (``clock_gate`` with ``scan_enable`` as test enable), whose enable is the bank's load condition. Each pixel FIFO entry, mask word, error-line write slot, packer group entry and packer beat field has one, and so has each of a lane's page configuration, error-line capture, error word in use, error-line read address, coverage capture and code group output, each coverage port's waiting commands, store inputs, capture and delayed answer, the mask reader's write data, capture and read data, the unpacker's input, work and page registers, the packer's output beat, and each register that the host writes. A bank gate takes its clock from the clock that the bank would otherwise run on, so a bank loads in the same cycles as a register with a hold multiplexer would. A bank with a reset value also passes edges while its unit's synchronized reset is low, so that two-state simulation, where a reset held from time zero shows no edge, still loads the reset value.
