Integration notes
=================

The block is delivered as one hard macro, ``halftone_engine``, for IHP SG13G2. It is 2,652.48 by 1,772.82 um and holds ten SRAM macros of the kit. ``make layout`` builds every view from the repository, and ``make signoff`` rebuilds them and runs the sign-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/flow``
   * - layout
     - ``6_final.gds``, top cell ``halftone_engine``
   * - abstract
     - ``halftone_engine.lef``
   * - timing, one file per corner
     - ``halftone_engine_slow_1p08V_125C.lib``, ``halftone_engine_typ_1p20V_25C.lib``, ``halftone_engine_fast_1p32V_m40C.lib``
   * - netlist
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` in the repository, ``6_final.sdc`` as written by the layout

Each Liberty view is written in a session of its own corner, from the constraints without the driving cell of the ports, so its clock-to-output delays are those of that corner alone.

Requirements on the chip
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - clock ports
     - ``clk_axi`` at half the frequency of ``clk_core`` with rising edges aligned; the two ports must see their edges within 100 ps of each other, variation included, because the block's paths between the clocks are signed off with that much extra uncertainty
   * - resets
     - each held low for at least 8 ``clk_core`` cycles with both clocks running; release in any order
   * - port timing
     - contone input 3.3 ns of the core period outside the block, drop output 4.2 ns, AXI4-Lite 7.5 ns of the ``clk_axi`` period, scan 10 ns of the 40 ns shift period; every port is driven by at most an ``sg13g2_buf_4`` and loads at most 10 fF
   * - test signals
     - ``scan_en`` and ``test_mode`` tied to 0 in functional mode; both at 1 in shift, with both clocks at 25 MHz
   * - supplies
     - ``VDD`` and ``VSS`` pins are the TopMetal1 straps (3.28 um wide, 75.24 um pitch); connect them from TopMetal2
   * - routing over the block
     - TopMetal2 is free for the chip; the block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for supplies
   * - static IR drop
     - the block's own drop is 0.09% with the supply held at every TopMetal1 pin, so the chip's grid may use the rest of the 3% budget

Pins
----

Contone input and AXI4-Lite pins are on the west edge, drop output pins on the east edge, and clock, reset, scan and ``test_mode`` pins on the south edge, in the gap between the two west memories of the south row. Every signal pin is on Metal2 or Metal3.

Known limits
------------

The figures rest on the kit's SRAM timing views, which the macros' own layouts were not checked against. The block's IR drop assumes ideal supplies at its pins, and the kit's density rules were not run on the block, because fill is left to the chip.
