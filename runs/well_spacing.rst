Wells beside the memories
=========================

The first whole sign-off run passed every layout and timing check but failed the kit's DRC on three well rules, all along the side edges of the ten SRAMs:

.. code-block:: text

   fail rule/NBL.c: 82 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 426 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 318 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The SRAM layouts carry NWell right up to their outline (and 0.225 um below it), and a cell's NWell reaches 0.24 um past its own edge. The rows stopped one site (0.48 um) short of each macro, so the cells at the row ends left about 0.24 um of PWell. The metal decks (back end and the extra rules) had no marker.

The rows now stop 4.32 um (nine sites) from a macro's sides and 4.0 um from its top and bottom, which leaves at least 3.2 um of PWell after the cells' own overhang. The rails therefore end 4.32 um from the macro, not 0.48 um, and the rule that keeps TopMetal1 straps clear of the rail ends moved with them. The west edge memories stand flush with the core edge and can't be stepped, so the strap offset was moved from 37.92 to 17.6 um, which puts the rail ends east of them 18.8 um from the nearest strap. The other columns are stepped along the sites as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row halo 0.48 um
     - Row halo 4.32 by 4.0 um
   * - NBL.c, NBL.d, NW.b1 markers
     - 82, 426, 318
     - 0, 0, 0
   * - spine columns (um)
     - 358.56 and 1499.04
     - 351.36 and 1495.20
   * - edge-row gaps (um)
     - 145.28 and 144.80
     - 146.24 and 143.84
   * - utilization, final
     - 57.6%
     - 57.6%
   * - setup WNS, func, slow, flow's extraction (ns)
     - 0.731
     - 0.870
   * - hold WNS, func, fast, flow's extraction (ns)
     - 0.080
     - 0.094

The markers after the fix come from the kit's deck with the NWell and nBuLay tables alone, run on ``build/flow/6_final.gds`` by hand. The whole sign-off run on the new layout checks the rest.
