First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit 7321ff8, ``make synth``, slow corner, registers kept as written) counted the block against the planned size of 31,000 instances and 5,500 to 6,200 flip-flops.

.. code-block:: text

   cells 60709
   registers 10193
   area 2406719.366
   Note: [FLOW-040] 60709 cells, 10193 of them registers, area 2406719.4;
         the clock of 8.33 ns is met with 0.27 ns to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - instances, macros included
     - about 31,000
     - 60,709
   * - logic cells, without buffers and ties
     -
     - 56,869
   * - flip-flops
     - 5,500 to 6,200
     - 10,193
   * - cell area at scan-flop size (mm²)
     - 0.65
     - 1.17

Each lane holds 1,181 flip-flops: the quantizer's three prepare stages and loop (546), the coverage banks and their write-back (191), the three-word mask buffer (180), the 16-entry pixel FIFO (139), the page configuration (80) and the code grouper (45). About 5,900 of the 10,322 inverters pair with an AOI gate as the load enable of a register, since the kit has no flip-flop with an enable. The synthesis tool's clock-gate inference was tried on the whole block and placed no gate, because it takes back gates where its own timing estimate shows late enables.

Decision
--------

The plan keeps six lanes unless the six-lane count exceeds 46,500 instances, and this count does. Five lanes would come nearer the planned size, but a six-ink page would then take two sweeps at 60 Mpixel/s, against the page-rate goal of at least 118.8 Mpixel/s, and the block would lose one of its ten macros. The goal is a locked target and is never relaxed, so ``LANES`` stays at 6. The planned size is corrected to the measured count.

The outline takes up the overrun. The plan would give it to the height alone, which made the core 2,394 by 1,954 um at 1.23:1. The specification asks for about 1.5:1 at 56% starting utilization, so the width and height are taken together from the measured area, with the extra width in the gaps between the edge-row memories and around the spine (see the outline record).

Not done
--------

The flip-flop count was not reduced. A shallower pixel FIFO and a two-word mask buffer would save about 770 flip-flops (about 0.06 mm²), and the second costs up to 15 cycles a line turnaround against a limit of 16. Neither was tried in this run.
