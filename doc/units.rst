Units and internal interfaces
=============================

The block is one flat level, ``halftone_engine``, with the parameter ``LANES`` (4 to 6, set to 6). Lane ``j`` processes ink ``FIRST_INK + j`` when ``LANES`` is below six and ink ``j`` otherwise. All units but the register file run on ``clk_core``. The behaviour at the ports is specified in the interface document, and this one fixes how the units divide the work and what passes between them.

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
