txe_port global-route timing against the extracted layout (run P7)
==================================================================

Run P7 read +12.1 ps of setup at SS at the end of global route, after repair with a 15 ps margin, and -23.6 ps after detailed routing, fill and extraction. We compared the two on the same paths to find where the 36 ps went. The routed side is ``17_final`` of P7 with its own extraction (the flow's ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, redone because P7's ``final.spef`` now belongs to the layout after the ECO). It read -23.6 ps, the same as the final stage's log. The global-route side is ``15_grt`` of P7 with ``estimate_parasitics -global_routing``. Both were timed at SS with the functional SDC, read after the parasitics with ``::clock_tree_built`` set, as the flow does. We took the 40 worst setup endpoints of the routed layout and timed the same start and end points on the global-route database. Every path but one kept the same cells on both sides.

Where the slack went
--------------------

On the 40 paths the global-route estimate was 23.6 ps optimistic on average and 53.3 ps at worst. The clock was not the cause. The estimate put every clock pin about 14 ps late (``core_clk`` insertion mean 186.2 ps against 172.1 ps routed), but launch and capture moved together and the difference on these paths was at most 2.4 ps. The data paths were slower once routed, by 14.5 ps of cell delay and 8.5 ps of wire delay on average.

The cell delay came from wire capacitance. The drivers of long nets saw 20 to 45% more of it after extraction. An example is the output register of ``acc_wdata[143]``, whose scan link runs 54 um, 34 um of it on M5, with 12.36 fF of wire extracted against 8.79 fF estimated::

    routed      2   13.44  152.30  106.66  293.84 ^ u_combine.acc_wdata_n[143]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                1    5.08   34.34   85.21  382.53 ^ output2804/Y (BUFx4_ASAP7_75t_R)
    estimate    2    9.86  114.24   93.39  293.82 ^ u_combine.acc_wdata_n[143]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                1    4.99   32.22   75.60  371.78 ^ output2804/Y (BUFx4_ASAP7_75t_R)

The routes followed their guides closely. On the nets of these paths each layer's routed length stayed within the guides on that layer (``net2804`` has 33.6 um of M5 routed and 33.6 um of M5 guide), so neither detours nor a change of layer explain the gap. The per-layer capacitance does. A least-squares fit of each signal net's extracted capacitance to its routed length per layer, over the 8,096 signal nets longer than 10 um, gives values 9 to 17% above the platform's ``setRC.tcl``. The same fit of resistance, with the vias counted per cut layer, gives the platform's via values (17.6 and 12.2 ohm against 17.2 and 11.8) and less resistance than the platform on M2 and M3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C (fF/um)
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Routed length, all signal nets (um)
   * - M2
     - 0.185
     - 0.206
     - 46.2
     - 29.8
     - 44,493
   * - M3
     - 0.154
     - 0.180
     - 36.3
     - 31.3
     - 132,062
   * - M4
     - 0.189
     - 0.207
     - 20.3
     - 18.0
     - 64,720
   * - M5
     - 0.172
     - 0.199
     - 19.3
     - 19.0
     - 90,050
   * - M6
     - 0.176
     - 0.206
     - 11.9
     - 11.9
     - 14,297

Over the whole partition the estimate's total signal capacitance was only 3.5% below the extraction, because nets under 5 um are estimated at about 1.5 times their extracted capacitance. That excess sits mostly on paths with slack to spare.

The wire delay came from high-fanout nets. The worst paths pass through placement buffers with 45 to 61 loads (``place1748``, ``place1571``), and the routed tree reaches the far sink through more resistance than the global route's tree, although the nets' total resistance agrees within 6%. On ``net1748`` the resistance from the driver to ``_50065_/B`` is 2,564 ohm extracted against 1,940 ohm estimated, and the wire delay to that pin is 64.8 ps against 48.3 ps::

    routed     45   51.26  108.60   67.23  610.03 v place1748/Y (BUFx5_ASAP7_75t_L)
                           213.19   64.83  674.86 v _50065_/B (OR2x2_ASAP7_75t_R)
    estimate   45   49.42  106.07   71.12  630.34 v place1748/Y (BUFx5_ASAP7_75t_L)
                           171.83   48.34  678.69 v _50065_/B (OR2x2_ASAP7_75t_R)

Fix
---

``set_flow_layers`` now sets the fitted capacitance on M2 to M6 after the platform's file and keeps the platform's resistance. A trial with the fitted resistance as well left a mean error of 14.4 ps on the 40 paths, against 8.2 ps with the platform's resistance, because the lower resistance shortened the estimated wire delay of the high-fanout nets. It was not kept. The clock estimate for placement, ``set_wire_rc -clock -layer M5``, is taken before the new values and still reads 0.172 fF/um. It does not enter the global-route estimate at all: with the clock wire RC set to nearly zero, the global-route clock latencies did not change. Note that ``set_layer_rc`` also writes the values into the database's layers. We checked that a re-extraction of ``17_final`` after setting them gives the identical SPEF, so extraction does not depend on them.

The global-route stage keeps its 15 ps setup margin, since the high-fanout nets still lose up to 25 ps.

Before and after
----------------

``15_grt`` of P7 was timed again with the new settings, without routing again. Its worst slack moved from +10.4 ps to -10.6 ps, against -23.6 ps routed. On the 20 worst routed paths (slack in ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed
     - Global route, before
     - Error before
     - Global route, after
     - Error after
   * - ``u_combine.add_old[0][31]$_DFF_P_/D``
     - -23.6
     - 21.4
     - -45.1
     - -7.5
     - -16.1
   * - ``u_combine.add_old[0][13]$_DFF_P_/D``
     - -19.2
     - 20.8
     - -40.0
     - -8.0
     - -11.2
   * - ``u_combine.add_old[0][14]$_DFF_P_/D``
     - -9.9
     - 33.4
     - -43.2
     - 7.0
     - -16.9
   * - ``u_combine.add_old[0][17]$_DFF_P_/D``
     - -9.6
     - 30.4
     - -40.0
     - 5.3
     - -14.8
   * - ``u_combine.add_old[0][18]$_DFF_P_/D``
     - -8.3
     - 45.1
     - -53.3
     - 16.8
     - -25.1
   * - ``u_combine.pend_sum[15]$_DFFE_PP_/D``
     - -6.9
     - 28.9
     - -35.8
     - 15.6
     - -22.5
   * - ``acc_wdata[146]``
     - -4.8
     - 12.7
     - -17.5
     - 2.6
     - -7.5
   * - ``u_combine.add_old[0][10]$_DFF_P_/D``
     - -3.2
     - 35.3
     - -38.5
     - 11.7
     - -14.9
   * - ``u_combine.pend_sum[13]$_DFFE_PP_/D``
     - -2.7
     - 27.1
     - -29.8
     - 13.8
     - -16.5
   * - ``acc_wdata[143]``
     - -2.7
     - 23.0
     - -25.7
     - 12.8
     - -15.5
   * - ``acc_wdata[216]``
     - -2.2
     - 18.3
     - -20.5
     - 8.0
     - -10.2
   * - ``acc_wdata[151]``
     - -1.8
     - 13.4
     - -15.2
     - 4.4
     - -6.3
   * - ``acc_wdata[123]``
     - -1.6
     - 19.7
     - -21.3
     - 9.8
     - -11.4
   * - ``acc_wdata[81]``
     - -1.4
     - 15.5
     - -16.9
     - 6.6
     - -8.0
   * - ``acc_wdata[153]``
     - -1.2
     - 12.0
     - -13.1
     - 2.7
     - -3.9
   * - ``u_combine.pend_sum[10]$_DFFE_PP_/D``
     - -1.0
     - 30.9
     - -31.9
     - 18.2
     - -19.2
   * - ``u_combine.add_old[0][24]$_DFF_P_/D``
     - -0.4
     - 48.1
     - -48.5
     - 20.0
     - -20.4
   * - ``acc_wdata[20]``
     - -0.3
     - 10.4
     - -10.7
     - 1.3
     - -1.6
   * - ``slot_req_key[3]``
     - 0.9
     - 15.9
     - -14.9
     - 8.8
     - -7.8
   * - ``acc_wdata[116]``
     - 1.4
     - 15.5
     - -14.1
     - 5.1
     - -3.6

.. list-table::
   :header-rows: 1

   * - Paths
     - Mean error before (ps)
     - Worst before (ps)
     - Within 10 ps before
     - Mean error after (ps)
     - Worst after (ps)
     - Within 10 ps after
   * - 20 worst
     - -28.8
     - -53.3
     - 0
     - -12.7
     - -25.1
     - 7
   * - 40 worst
     - -23.6
     - -53.3
     - 5
     - -8.2
     - -25.1
     - 21

Most ``acc_wdata`` paths now agree within 10 ps, and all within 16 ps. Their long wires are the output registers' scan links, which the repair stage now hands to a buffer beside each register, so later runs will see them off the port paths. The paths through the high-fanout placement buffers (``add_old`` and ``pend_sum`` endpoints) are still up to 25 ps optimistic, which no layer setting can fix.

Not checked
-----------

- Global route and its repair rounds were not run again with the new values, so their effect on the repair and on the routed result is not measured.
- Only setup at SS was compared. Hold and the FF corner were not.
- The top uses the same settings and was not measured.
- The global router reports ``[INFO GRT-0019] Found 0 clock nets.``, because the stage reads the SDC only after routing. The clock nets are therefore routed as signal nets on M2 to M6 and not in the M4 to M6 clock range of the floorplan, and most of their length is on M2 and M3. This was not changed.
