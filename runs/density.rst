Density of the unfilled block
=============================

The block holds no fill, and fill and density are left to the chip. To give the chip team the figures, ``make density-report`` ran the kit's density rules (``run_drc.py --density_only``) on the final GDS of release 1.1 (aa0db6a, the layout of release 1.0), with the SRAM layouts merged. It took 15 minutes on eight threads.

.. code-block:: text

   Activ      Density % = 33.39%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 24.22%  [Min = 15.00%]
   Metal1     Density % = 27.94%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.69%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 19.05%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 17.72%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.31%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.66%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Every failure is a minimum that fill must make up: the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c, TM2.c), and the 25% minimum in 800 by 800 um windows of Metal1 to Metal5 (M1Fil.h to M5Fil.h, 1 to 24 windows a layer). No maximum density and no slit rule failed, so nothing in the block must be thinned or slotted. TopMetal2 is empty by design and is the chip's.

The figures describe the block before the chip's fill. The sign-off DRC does not run the density rules, and no fill was drawn or checked here.
