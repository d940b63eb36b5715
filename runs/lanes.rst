Combine lanes from the trial counts
===================================

Runs P1 to P3 placed txe_port at the real clock (888 ps core_clk, 1.0 ns port_clk) on the same floorplan (118.8 x 94.2 um core), to choose LANES and to judge a re-pipelined combine unit. The combine unit was first written with a three-stage FP32 adder and a four-cycle forwarding loop. A second version with a six-stage adder was tried because an unplaced check of the unit alone missed 888 ps by 728 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Combine
     - LANES
     - Cells
     - Flops
     - core_clk WNS (ps)
     - Failing endpoints
   * - P1
     - first, three-stage adder
     - 2
     - 47,840
     - 8,028
     - -55.7
     - 1,074
   * - P2
     - first, three-stage adder
     - 1
     - 37,539
     - 7,129
     - -88.5
     - 415
   * - P3
     - six-stage adder
     - 1
     - 39,280
     - 7,632
     - -87.0
     - 271

The unplaced check had misjudged the adder: in the flow, with timing-driven placement and repair, no adder path is among the worst. In P2 and P3 every failing path starts or ends at a partition port. The worst is x_ret_ready into the combine's output queue::

    495.0  495.0 ^ input external delay
     47.0  543.4 ^ input2788/Y (BUFx4_ASAP7_75t_R)
    ...
     30.2  921.0 ^ u_combine.u_out.reserved[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                -88.5   slack (VIOLATED)

and the next is a registered output whose flop also drives internal logic::

    111.9  111.9 ^ u_track.flag_done_tag[2]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     70.6  182.5 v _47346_/Y (INVx1_ASAP7_75t_R)
    ...
                -81.4   slack (VIOLATED)

We set LANES to 1. It brings the partition nearest the 24,000-cell estimate, although at 37,539 cells it is still 56% over, mostly because the partition holds 7,129 flops against the 4,200 of the estimate. The six-stage adder was dropped: it is larger, it lengthens the forwarding loop to seven cycles (so one-flit back-to-back contributions to a window fell to 1.21 elements per cycle at LANES 2), and it bought no slack in the flow. The boundary paths are fixed next in the RTL, with a registered-ready skid stage on x_ret_ready and dedicated output flops.

Not checked in these runs: hold after the clock tree, the shift mode, and any stage after detailed placement.
