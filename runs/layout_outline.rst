Outline at 1.5:1
================

The first floorplan kept the planned core width of 2,394 um, set by three 784.5 um error lines and two narrow gaps in each edge row, and took the height from the measured cell area. The first synthesis measured 1.17 mm² of cells at scan-flop size against the planned 0.65 mm², so the height grew to 1,954 um and the outline came out at 1.23:1, short of the specification's 1.5:1.

.. code-block:: text

   core 2394.24 x 1954.26 um, aspect 1.23
   cells 1166403 um2 (flops counted as scan flops), memories 1444102 um2
   starting utilization 55.8%
   edge columns 0.00 809.76 1609.44, gaps 25.28 and 15.20

The outline now takes width and height together from the measured area, at 56% starting utilization and an aspect of 1.5. The macro topology is unchanged. The extra width goes into the two gaps of each edge row and into the three gaps around the spine. A gap of 145 um is no dead end, so the placement blockages that filled the old 15 um slots between edge memories were dropped. Every memory side edge inside the core is stepped along the sites until it stands at least 5.6 um from the centre of each TopMetal1 strap, where the rails end too close to the strap for a via.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned width
     - 1.5:1
   * - core (um)
     - 2,394.24 x 1,954.26
     - 2,643.84 x 1,765.26
   * - aspect
     - 1.23
     - 1.50
   * - starting utilization
     - 55.8%
     - 55.9%
   * - edge-row gaps (um)
     - 25.28 and 15.20
     - 145.28 and 144.80
   * - spine gaps west, middle, east (um)
     - 275.52, 275.36, 274.40
     - 358.56, 356.00, 360.32
   * - logic bands (um)
     - 591.12 each
     - 496.62 each
   * - worst setup slack after placement, slow corner (ns)
     - 0.638
     - 0.309

Both placements were timed on estimated wires from the layer values alone. The same outline, with the estimates later tied to the extraction rules, placed with 0.696 ns of setup slack. The floorplan check (``make floorplan-check``, ``make place-check``) now also holds the aspect to 1.45 to 1.55 and passes on the placed and the final database, at 56.9% and 57.6% utilization. Routability of the wider gaps was judged at global routing in the routed run, not here. The later fix of the well spacing beside the memories moved the spine columns by up to 7.2 um and the east edge column by one site.
