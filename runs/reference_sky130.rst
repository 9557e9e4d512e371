sky130 reference netlist
========================

The reference netlist is the block's RTL with the sky130 wrappers (``rtl/sky130``) in place of the IHP ones, synthesized on sky130_fd_sc_hd at the slow corner (ss, 1.60 V, 100 C) for 85 MHz. ``clk_core`` has a period of 11.765 ns and ``clk_axi`` twice that, with aligned rising edges. The constraints (``constraints/reference_sky130.sdc``) follow the functional constraints of the IHP block, with the same uncertainties and 5% derates and each port budget at the share of the period that it has at 120 MHz. The sky130 memories have Liberty views at the typical corner only, so their delays and checks carry a 10% derate and every figure below that passes through a memory is an estimate. ``make reference`` builds the netlist and ``make reference-equivalence`` proves it against the RTL. The scripts and the job file are in ``tools/``.

Synthesis
---------

The netlist is never placed or repaired, so its own timing report is the only timing that it gets. A first run left the buffer trees of wide nets to layout, as the IHP flow does, and its report missed by 27.9 ns on nets of up to 75 unbuffered loads. With the trees built in synthesis the report still missed by 3.28 ns on the lane recurrence (``g_lane[0].u_lane.u_quantizer.c_drop[25]``), although the synthesis estimate of the layout called the clock met with 0.04 ns to spare. Synthesis now aims at 80% of the period. That brought the lane loop to within 0.20 ns for 9% more cells and 4% more standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area (um²)
     - Worst slack (ns)
     - Total negative slack (ns)
     - Estimate of the layout (ns)
   * - wide nets left to layout
     - 39,313
     - 5,976,683
     - -27.94
     - -16,407.8
     - +0.02
   * - buffer trees built
     - 39,654
     - 5,977,708
     - -3.28
     - -1,614.0
     - +0.04
   * - trees built, aim at 80% of the period
     - 43,349
     - 5,997,624
     - -0.55
     - -5.15
     - +2.40

The worst path of the final netlist now runs from the register file into the unpacker's line counter, across the two clocks (``clk_axi`` launches, ``clk_core`` captures at 11.765 ns with 0.35 ns of uncertainty):

.. code-block:: text

   Endpoint u_stream_unpacker.line[15]$_DFFE_PP0P_/D, slack -0.5508
   Startpoint u_register_file.cfg_width[1]$_DFFE_PP0P_/CLK, rising edge of clk_axi
                 11.6405   arrival at u_stream_unpacker.line[15]$_DFFE_PP0P_/D (sky130_fd_sc_hd__dfrtp_1)
                 11.0897   required

The memory read paths start at the falling edge, as the sky130 views give read data after it, and keep 4.49 ns (estimate, with the 10% derate):

.. code-block:: text

   Endpoint g_pair[0].u_coverage_port.capture[1]$_DFFE_PP0P_/D, slack 4.4887
   Startpoint g_pair[0].u_coverage_port.u_store.g_half[0].u_macro/clk0, falling edge of clk_core
       0.4483     0.4483 v      1     0.0061     0.0045  .../u_macro/clk0 -> dout0[1] (sky130_sram_2kbyte_1rw1r_32x512_8) _00962_

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference netlist
   * - Cells
     - 43,349 (43,329 standard cells and 20 memories)
   * - Flip-flops
     - 10,193, the same count as the IHP netlist of the same RTL
   * - Clock gates
     - 8 ``sky130_fd_sc_hd__sdlclkp_1``, as instantiated
   * - Memories
     - 18 ``sky130_sram_2kbyte_1rw1r_32x512_8``, 2 ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - Area
     - 5,997,624 um², of which 5,503,118 um² memories and 494,506 um² standard cells
   * - Worst slack at 85 MHz (estimate)
     - -0.55 ns, total -5.15 ns, with ideal clocks and no repair
   * - Worst slack in the lane loop (estimate)
     - -0.20 ns
   * - Worst memory read slack (estimate)
     - +4.49 ns
   * - Synthesis run time
     - 15 s wall, 19 s CPU, 4 threads

Equivalence
-----------

The netlist was proved equal to the RTL with the sky130 wrappers in 16 s of wall time on 4 threads, with an exit code of 0. The 20 memories are compared at their pins. Both clocks are listed and registers are matched by behaviour, not one to one. Glitches on clocks and resets are not checked, because the two clocks make that rule unusable. The RTL reads past the end of some arrays (``register_file.v`` lines 161 to 163, the per-ink heads of ``plane_packer.v``), so an unknown value of the RTL may take any value in the netlist. ``scan_en`` and ``test_mode`` are left free. The same job on a copy of the netlist with one NAND gate changed to a NOR in the mask reader's address logic ended with exit code 1 after 81 s, naming ``u_mask_reader.u_store.g_half[0].u_macro.addr0[0]``.

Gate-level testbench
--------------------

``tests/netlist_bench.sh`` runs the full testbench on a netlist with the kit's functional cell and memory models, starting from x, without specify blocks. The sky130 netlist runs at a core period of 11.765 ns, because the sky130 memory model gives read data 3 ns after the falling edge. The same runs were made on the IHP netlist from synthesis (``build/flow/synth/halftone_engine.v``), with the same RTL as the reference.

.. list-table::
   :header-rows: 1

   * - Run
     - sky130 reference
     - IHP synthesized
   * - ``workload``
     - pass, 5 s, 84.73 Mpixel/s
     - pass, 6 s, 119.63 Mpixel/s
   * - ``passes``, ``random``, ``enables``, ``backtoback``
     - pass, 4 to 5 s each
     - pass, 4 to 5 s each
   * - ``starve``, ``registers``, ``widths``
     - pass, 7, 2 and 6 s
     - pass, 8, 2 and 5 s
   * - ``mask``
     - fail, 25 errors
     - fail, 25 errors
   * - ``resets``
     - fail, 325 errors
     - fail, 327 errors
   * - ``reset_phase``
     - fail, 87 errors
     - fail, 87 errors

The three failing runs fail on the RTL with either wrapper set too (25, 328 and 87 errors), so they are not a fault of either netlist. In ``mask`` and ``resets`` the drop data of some beats is unknown on the RTL and on both netlists alike. On a netlist broken by hand (the NAND changed to a NOR above) ``workload`` and ``passes`` failed with 4,412 and 1,936 errors.

Output streams
--------------

``tests/compare_streams.sh`` runs the full testbench on both netlists with ``+print_output``, takes the ``OUTPUT`` lines of each run and fails unless both netlists give the same lines in the same order in every run. A run with no such lines, an unknown bit or an unfinished run also fails. The testbench does not print these lines yet, so the comparison now fails on all eleven runs. ``make compare-streams-case`` shows it passing two logs in ``tests/cases`` that agree and failing a third whose data differs in one bit of one beat. On a local copy of the testbench that printed the lines, nine of the eleven runs gave the same streams on both netlists, and the placed IHP netlist (``build/flow/3_3_place.v``) matched the reference on ``workload``, ``passes``, ``random`` and ``widths``. ``mask`` and ``resets`` gave unknown bits on both.

Not checked
-----------

- Hold is not timed, and the clock trees, the reset trees (3,808 and 551 loads) and scan are not built, since the netlist is never laid out.
- 97 nets into memory address and mask pins exceed the 0.04 ns slew limit of the sky130 memory views, which no cell of the library meets.
- Timing through the memories rests on typical views with a derate, and is an estimate.
- The placed IHP netlist fails every testbench run, because ``scan_out`` shows unknown bits from scan chain ends that have no reset, and the testbench checks ``scan_out`` for unknowns.
- The stream comparison has not yet passed on the real testbench, which lacks ``+print_output``.
