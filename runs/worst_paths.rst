Worst paths of the final layout
===============================

The paths below come from sign-off's timing reports of the final layout (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the run's output folder), with parasitics extracted by sign-off and 5% OCV. The clean-checkout run of ``make signoff`` on commit c4eb0d6 rebuilt the layout bit for bit (the same DEF and netlist as the earlier run on b72e735, by SHA-256), so its reports give the same paths. Each report lists the five worst paths of each path group.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode, corner
     - Start point
     - End point
     - Slack (ns)
   * - setup
     - func, slow
     - ``g_lane[3].u_lane.u_quantizer.c_pass[1]``
     - ``g_lane[3].u_lane.u_quantizer.c_drop[15]``
     - 0.803
   * - hold
     - func, fast
     - ``g_lane[1].u_lane.u_code_grouper.group_codes[7]``
     - ``g_lane[1].u_hop_group.g_stages.stage[0][7]``
     - 0.064
   * - hold
     - shift, fast
     - ``g_lane[1].u_lane.u_code_grouper.group_codes[7]``
     - ``g_lane[1].u_hop_group.g_stages.stage[0][7]``
     - 0.064

Setup, func, slow corner
------------------------

The path is the one-cycle recurrence of lane 3's error quantizer: from the pass index of the pixel in stage C, through the pass-count select, the bias and the threshold compares, to the drop code register of the same stage. All five worst paths of ``clk_core`` are of this kind, in lane 3, between 0.803 and 0.866 ns. The data arrives at 8.668 ns after a launch clock of 1.827 ns through the lane's gate. One stage takes a seventh of the path:

.. code-block:: text

   Fanout  Cap     Slew    Delay   Time
        6  27.49  0.1052  0.4787  2.3053 ^ g_lane[3].u_lane.u_quantizer.c_pass[1]$_DFFE_PP_/Q (sg13g2_sdfrbp_2)
        6  29.03  0.1591  0.1979  2.5032 v _056489_/Y (sg13g2_inv_1)
        1 109.02  1.4049  1.1616  3.6649 ^ _056946_/X (sg13g2_xor2_1)
        3  19.26  0.1634  0.5630  4.2279 ^ _066257_/X (sg13g2_or4_1)
   ...
                  0.0566  0.0001  8.6679 v g_lane[3].u_lane.u_quantizer.c_drop[15]$_DFFE_PP_/D
                         -0.3355  9.4712   library setup time
                                  0.8033   slack (MET)

An ``xor2_1`` drives a single 109 fF wire with a 1.40 ns slew and takes 1.16 ns, and the ``or4_1`` after it takes 0.56 ns because of that slew. The rest of the path is some thirty gates of 0.08 to 0.23 ns. If the margin were needed, the flow would first size up or buffer that driver. Timing repair does not touch a path that meets its target, so it was left as synthesis and placement made it.

Hold, func, fast corner
-----------------------

The path leaves lane 1's code grouper and enters the first hop register towards the plane packer. The launch is on the lane's gated tree and the capture on the ungated tree:

.. code-block:: text

   0.6891 ^ g_lane[1].u_lane.u_code_grouper.group_codes[7]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
   0.8297 v g_lane[1].u_lane.u_code_grouper.group_codes[7]$_DFFE_PP_/Q
   0.8744 v hold15376/X (sg13g2_buf_1)
   0.8745 v g_lane[1].u_hop_group.g_stages.stage[0][7]$_DFF_PP0_/D
   0.8660 ^ g_lane[1].u_hop_group.g_stages.stage[0][7]$_DFF_PP0_/CLK
           0.0500   clock uncertainty
          -0.0864   library hold time
           0.0641   slack (MET)

The capture clock arrives 177 ps after the launch clock, because the gated branch behind the lane's clock gate is shallower than the ungated branch to the hop registers. One hold buffer carries the path. The next worst hold paths are of the same kind in lanes 0 and 1 (0.065 to 0.072 ns), and the worst of ``clk_axi`` is an input path from ``s_axi_awaddr[2]`` (0.090 ns). If the margin were needed, the flow would first balance the gated branches against the ungated ones at the lane's output boundary, which takes skew away from every such path, before asking for a larger hold margin in repair, which adds buffers.

Hold, shift, fast corner
------------------------

The worst hold path in ``shift`` is the same functional path with the same slack. In this mode ``test_mode`` opens the lane gates, so the clock paths are those of ``func``, and the hold check at the flip-flop's D pin does not depend on the scan enable in the kit's Liberty, so functional paths stay timed in ``shift``. The five worst ``clk_core`` paths are all of this kind, so every scan path has at least 0.072 ns of hold margin. The fix would be the one given for ``func``.
