Routed layout
=============

The block is routed from the placed database in four stages (``make layout``): the clock trees with setup and hold repair at both corners (``4_1_cts``), global routing with antenna and timing repair (``5_1_global_route``), detailed routing and fill (``5_2_route``), and the final database with its netlist, constraints, abstract LEF and SPEF (``6_final``). ``make gds`` and ``make views`` add the GDS and the Liberty views. The whole flow from floorplan to views takes about two minutes on eight threads, detailed routing 16 s of it.

Estimates against extraction
----------------------------

The first routed run estimated wires from the platform's layer values, and its trees were balanced and its SRAM clocks placed on those estimates. Its final timing report showed hold misses of up to 0.317 ns into the mask macro at the slow corner, with ``clk_axi`` 0.42 ns later than ``clk_core``:

.. code-block:: text

   0.870    0.870   clock network delay (propagated)
            0.896 ^ u_mask_reader.u_store.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   1.009    1.905   library hold time
           -0.317   slack (VIOLATED)

That report was wrong: the report script extracted the routed wires but never handed the result to the timer, so these paths were timed without wires. With the extraction handed over (``extract_parasitics -for_timing``) the same kind of layout meets hold. The comparison that the wrong report prompted still stood. On the final database the estimate from the layer values puts the mean ``clk_core`` arrival at 1.824 ns at the slow corner against 1.580 ns extracted, and the estimate from the extraction rules at 1.618 ns. The flow now estimates from the rules (``tools/layout_hooks.tcl``), so the tree balance and the SRAM leads are set on figures within 2% of the extracted ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layer values
     - Extraction rules
   * - mean ``clk_core`` arrival, slow, estimated at the tree (ns)
     - 1.865
     - 1.609
   * - the same on the final database, extracted (ns)
     -
     - 1.580
   * - worst setup slack after placement, slow (ns)
     - 0.309
     - 0.696
   * - worst setup slack at global routing before repair, slow (ns)
     - 0.865
     - 0.370
   * - overflow at global routing after repair (gcell edges, all with free tracks)
     - 9
     - 2
   * - router violations after detailed routing
     - 0
     - 0

Final timing
------------

The final database is timed on extracted wires with the platform's nominal rules, one session for each corner and mode, and compared with sign-off's timing groups (``make signoff-timing``), which scale the same rules by 1.12 at the slow and 0.88 at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS, func, slow (ns)
     - 0.731
     - 0.657
   * - setup WNS, func, fast (ns)
     - 2.838
     - 2.857
   * - hold WNS, func, slow (ns)
     - 0.158
     - 0.232
   * - hold WNS, func, fast (ns)
     - 0.080
     - 0.077
   * - hold WNS, shift, fast (ns)
     - 0.080
     - 0.077
   * - TNS, setup and hold, every corner and mode
     - 0
     - 0

Global routing leaves two gcell edges over their adjusted capacity, all with free tracks, and 107% of the routable capacity in the tightest gcell (1324.8, 734.4), in the middle gap of the spine. The router ends with no violation. The design has 69,969 cells without fill (1,077 of them hold buffers) and 58% utilization with the memories.

Not checked here: the kit's DRC and LVS and the IR drop, which the whole sign-off run covers, and the antenna rule beyond the router's own check.
