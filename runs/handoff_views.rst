Hand-off views
==============

``make handoff`` was run at commit ``8284780`` on the final layout in ``build/flow``, the layout of the last full sign-off run in ``build/signoff``. It took 1 min 48 s from that build with four threads, and rebuilt no layout stage. From a clean clone of the same commit, with the changes of this record copied in, it took 4 min 27 s on four cores, from synthesis to the manifest. The two sets have equal LEF, netlist, Liberty and SDC files byte for byte. The SPEF files differ only in their date line, so their sums change with every extraction, and KLayout's layout comparison finds the two GDS files equal.

.. code-block:: text

   file,size,sha256,corner_or_mode,stage
   halftone_engine.gds,97180280,0ca6594aee47614881cc847c0cd4ffb06e00bdb9ea5e3b0e89608c8f8788a572,all,gds
   halftone_engine.lef,130382,d10d8f6e49b3438d83ee8fa88c68c19687804a379935523b545421fc74f765c0,all,abstract
   halftone_engine.v,15954660,d90b7aa1af1390071618fd28f44ae55fa7c723129d2026517dbd9b94e645fc14,all,final
   halftone_engine_slow_1p08V_125C.lib,977818,ac4e381d03154712916aa446d8983d195c0599f506afb8d89b652ebe59f04626,slow_1p08V_125C,views
   halftone_engine_rc_max.spef,79395561,e2951c7dba391bc21a2eced3304883408505c08ad885aa4a2f04a89b8346f061,rc_max,extraction

Four faults were found in the views as ``make layout`` and the repository gave them before, and each was mended where it arose.

Parasitics. The layout tool's own extraction gives 3.3% more capacitance than sign-off's in total, and much more on some nets, and the flow wrote one SPEF for every corner. Sign-off extracts the routed DEF with OpenROAD and the kit's nominal rules, and times the slow corner with 1.12 times that capacitance and the fast corner with 0.88 times. The hand-off step now does the same (``flow/extract.tcl``) and writes ``halftone_engine_rc_max.spef``, ``_rc_typ`` and ``_rc_min``, each naming its corner in a comment below the first line. The typical file equals sign-off's typical SPEF after the header, and the other two differ from sign-off's scaled figures only in rounding.

Constraints. The repository's SDC files take their port reference registers from a procedure of the sign-off installation, which also makes the clocks propagated once the tree is built. ``flow/constraints.tcl`` evaluates that procedure in one timer session with all three corners loaded, so that one register serves every corner, and writes each mode's SDC with that register and the propagated clocks written out. Without ``set_propagated_clock``, which the procedure had supplied, the hold slack at the slow corner is 0.56 ns from sign-off's (second table below). The chosen registers lie within 1 ps of their clock's mean arrival at every corner:

.. code-block:: text

   #   corner           mean arrival  this register
   #   slow_1p08V_125C  1.692 ns      1.691 ns
   #   typ_1p20V_25C    1.097 ns      1.098 ns
   #   fast_1p32V_m40C  0.754 ns      0.753 ns
   set core [list -clock clk_core -reference_pin [get_pins {g_lane\[5\].u_lane.u_quantizer.c_offsets\[8\]$_DFFE_PP_/CLK}]]

Timing views. Every corner's Liberty view had been written from the layout tool's single nominal SPEF. Each is now written with its own corner's SPEF and the hand-off ``func`` SDC. The cross-check below put seven output arcs of the old slow view 0.17 to 0.25 ns from sign-off, and no arc of the new one more than 0.07 ns.

Abstract. ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that holds a shape, so TopMetal1 was blocked over the whole block, supply pins included. ``flow/abstract.tcl`` drops the TopMetal1 straps and their TopVia1 cuts in its own session, which is never saved, before it writes the LEF. The LEF now holds obstructions on Metal1 to Metal5 only, ``VDD`` and ``VSS`` on TopMetal1, and nothing on TopMetal2.

Hand-off timing against sign-off
--------------------------------

``make handoff-timing`` times the hand-off netlist, SPEF and SDC alone, with the kit's cell and SRAM views, in a fresh OpenSTA session for each corner and mode. The sign-off figures are those of ``build/signoff/report.json``, and its total negative slack is summed from its endpoint slacks. Every slack of both runs is positive, so both TNS columns are zero and only the WNS columns tell the runs apart. The limit is 2% of the core period, 0.167 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns), hand-off / sign-off
     - Hold WNS (ns), hand-off / sign-off
     - Setup and hold TNS (ns), both runs
     - Largest difference (ns)
   * - func
     - slow_1p08V_125C
     - 0.8033 / 0.8033
     - 0.2185 / 0.2185
     - 0
     - 0.0000
   * - func
     - typ_1p20V_25C
     - 2.2969 / 2.2971
     - 0.1544 / 0.1544
     - 0
     - 0.0002
   * - func
     - fast_1p32V_m40C
     - 2.8688 / 2.8682
     - 0.0641 / 0.0641
     - 0
     - 0.0006
   * - shift
     - slow_1p08V_125C
     - 13.6719 / 13.6719
     - 0.2185 / 0.2185
     - 0
     - 0.0000
   * - shift
     - typ_1p20V_25C
     - 16.1527 / 16.1527
     - 0.1544 / 0.1544
     - 0
     - 0.0000
   * - shift
     - fast_1p32V_m40C
     - 17.5389 / 17.5389
     - 0.0641 / 0.0641
     - 0
     - 0.0001

The same sessions with the earlier inputs, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Setup WNS, slow (ns)
     - Hold WNS, slow (ns)
     - Setup WNS, fast (ns)
     - Hold WNS, fast (ns)
   * - hand-off SDC without propagated clocks
     - 0.6916
     - -0.3373
     - 2.9181
     - -0.1597
   * - hand-off SDC with the layout tool's SPEF
     - 0.9413
     - 0.1386
     - 2.8421
     - 0.0904
   * - hand-off views
     - 0.8033
     - 0.2185
     - 2.8688
     - 0.0641
   * - sign-off
     - 0.8033
     - 0.2185
     - 2.8682
     - 0.0641

Views against each other
------------------------

``make handoff-check`` runs ``tests/check_views.py``. It found the 330 LEF signal pins equal to the netlist's ports in name and direction, each on its interface's edge on Metal2 or Metal3, and each GDS pin label on a shape of its LEF pin, on the same layer. Both supply pins are on TopMetal1, and the GDS holds both memory layouts and no cell without a layout. The slow Liberty view's setup and clock-to-output arcs were set against sign-off's port slacks at the slow corner, taking the reference register's late arrival as the mean times the late derate. The output arcs are scaled by that derate too, because the view carries none on its delay arcs, as a chip's timer does.

.. code-block:: text

   port               arc     Liberty   expected   sign-off     apart
   s_axis_tdata[0]    setup   -0.7641     3.7700     3.8019   -0.0319
   s_axis_tready      output   3.5110     2.8735     2.8138    0.0597
   m_axis_tdata[0]    output   2.4306     3.1079     3.0419    0.0660
   m_axis_tready      setup    0.8578     1.2482     1.2743   -0.0262
   s_axi_wdata[3]     setup   -0.5070     7.6227     7.6223    0.0004
   s_axi_rdata[3]     output   2.9316     7.6381     7.6022    0.0359
   views check passes

The output arcs stay about 0.06 ns optimistic, because sign-off drives the clock ports through an ``sg13g2_buf_4`` and the views are written without it. ``make handoff-check-case`` damages copies of the views under ``build/handoff/cases`` and expects each damage in the check's findings, and a missing view to stop the check:

.. code-block:: text

   FAIL port m_axis_tlast of the netlist has no LEF pin
   FAIL LEF pin m_axis_tlast_renamed is no port of the netlist
   FAIL label s_axi_bvalid on Metal3 at (2652.120, 634.200), east edge, lies on no shape of its LEF pin (Metal3 west edge)
   FAIL the Liberty setup arc of s_axis_tdata[0] gives a slack -0.532 ns from sign-off's (limit 0.167)
   FAIL cannot run: no file build/handoff/cases/missing/halftone_engine_slow_1p08V_125C.lib
   the views check failed on each damaged view and on the missing one

Not run or not checked
----------------------

The hand-off SDC was read only by OpenSTA, and the LEF was not placed in a chip-level floorplan or routed to. The typical and fast Liberty views and all hold arcs were not set against sign-off. The GDS check reads pin labels, not the pin shapes themselves. A clean checkout was built once, from synthesis, but sign-off was not run on its layout, and no full sign-off followed these changes. The timing figures rest on the kit's SRAM timing views at every corner. ``flow/final.tcl`` still writes ``build/flow/halftone_engine.lef`` and ``6_final.spef`` in the old way for the stage reports, because changing it would rebuild the final stage. Neither is a hand-off view.

The release run on a clean checkout of 4409030 later built the same views and repeated both checks with the same figures (``runs/release_1_0.rst``).

After the release the views check was extended to the typical view (setup and clock-to-output) and the fast view (input hold and the early clock-to-output arcs, with the reference register at its early arrival). On the same layout and sign-off reports, at the same 18 ports, the typical arcs lie within 0.039 ns of sign-off and the fast ones within 0.022 ns. A fast view that carries the slow view's arcs fails every fast row, the hold rows by 0.45 to 0.58 ns:

.. code-block:: text

   fast_1p32V_m40C hold and early clock-to-output arcs
   port               arc     Liberty   expected   sign-off     apart
   s_axis_tdata[0]    hold     0.5422     0.1240     0.1098    0.0142
   m_axis_tuser[2]    output   0.9974     0.1813     0.2025   -0.0212
   s_axi_wdata[3]     hold     0.4596     0.2013     0.1996    0.0017

   FAIL the fast_1p32V_m40C Liberty hold arc of s_axis_tdata[0] gives a slack -0.576 ns from sign-off's (limit 0.167)

Later, on the views and sign-off reports of the release 1.1 run (aa0db6a), the check was extended to the other path kind at each corner: hold and early clock-to-output arcs at slow and typical, and setup and clock-to-output arcs at fast. These comparisons skip a port whose register sign-off lists under a path from elsewhere, and fail when fewer than half of the 18 ports remain. Only ``s_axi_wvalid`` was skipped, at slow hold. The new rows lie within 0.059 ns of sign-off at slow, 0.035 ns at typical and 0.023 ns at fast:

.. code-block:: text

   slow_1p08V_125C hold and early clock-to-output arcs
   m_axis_tuser[2]    output   2.2869     0.5147     0.5741   -0.0594
   s_axi_wvalid       no path from or to the port is sign-off's worst at its register
   fast_1p32V_m40C setup and clock-to-output arcs
   m_axis_tuser[2]    output   1.0195     3.6041     3.5807    0.0234
   views check passes

The damaged views still fail as before, and the fast view with the slow arcs now also fails its setup rows (``make handoff-check-case``). The ``shift`` mode is still not compared, since the Liberty views are written from the ``func`` constraints.
