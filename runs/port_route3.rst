Partition run P9
================

Run P9 is the partition part of the clean ``make signoff`` of commit faf9312, started on an empty ``build`` folder at 20:36 on 2026-12-25 (the top part is run T7). It is the first layout of the RTL of dc3c40d, in which the combine unit's follow match is registered one stage ahead. The flow differs from P7's in four places: the output registers' long scan links are buffered at the register, the placement and global-route estimates take layer capacitance fitted to P7's extraction, the global route runs its one repair round twice in separate sessions, and the ECO stage keeps the routed wires when it edits nothing.

The run before it, P8 (commit 6002821), stopped in the second repair round of global route.

.. code-block:: text

   FLOW: repair round 1, setup WNS -42.4 ps, hold WNS -0.8 ps
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 46 EST-0104

A second round in one session had worked on P7. We did not find the internal cause, and one round a session avoids it (``15_grt1`` and ``15_grt``). A second start, at 6146776, stopped in synthesis because under ``make -j2`` two of ORFS's synthesis steps raced on ``1_synth.sdc``, which faf9312 fixed by running ORFS with ``-j1``.

Note that the make of that second start did not end when its synthesis failed. Its ``views`` part kept running in the deleted checkout's place, with the same absolute paths, and from 22:13 it rebuilt the top's stages 2 to 13 in the same ``build`` folder while T7 ran, until it was stopped at 22:22. The partition's stage logs show one run of each stage, in order. Both makes ran the same scripts at the same thread count, so the files that T7 read should be the same either way, but T7 is not a clean single-make run, and the release record says so.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - P7
     - P9
   * - setup WNS after hold repair, placement parasitics (``14_hold``)
     -
     - +13.3 ps
   * - setup WNS at global route before repair
     - -61.7 ps
     - -182.6 ps (fitted capacitance), -67.1 ps in the second session
   * - setup WNS at global route after repair
     - +12.1 ps
     - +8.5 ps
   * - setup WNS routed, extracted (``17_final``)
     - -23.6 ps
     - -11.7 ps
   * - setup WNS after the ECO round (``19_final``)
     - -13.7 ps
     - -7.1 ps
   * - cells, cell area
     - 39,646, 5,786.1 um2
     - 40,111, 5,855.0 um2
   * - hold buffers
     - 3.15% (hold report)
     - 1,684 cells, 159.7 um2, 2.73% (flow)

Detailed routing lost 20 ps against the global-route estimate (+8.5 to -11.7 ps), against 36 ps in P7, so the fitted capacitance took out about half of the loss.

The registered follow match removed P7's failing paths. The worst paths now run from the bank read return (``u_combine.ret_slot[4]`` and ``ret_valid[4]``) into ``u_combine.add_old``, where the read data returning in the cycle of issue is selected into the adder input.

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 124 s
           fail setup/func/SS: -0.007112 ns (at least 0), u_combine.ret_slot[4][7]$_DFF_P_/QN to u_combine.add_old[0][18]$_DFF_P_/D; 4 of 14300 endpoints miss, by 0.0137 ns in all

The two ``acc_wdata`` outputs that failed in P7 now pass with the rest of the outputs.

Sign-off
--------

The whole ``signoff run`` of P9 passed 24 checks (design, placement, size, structure, grid, equiv, lvs, parasitics, corners, crossings, bench, coverage, routing, constrained, clocks, exceptions, sdc, power, rtl, gatesim, ir, drc, mutants, goals), with lock, frozen, macros, antenna, rebuilt, levels and faults not applicable. The verdict is FAIL.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 122 s
           fail slew/func/SS: 41 pins over; worst _65199_/B 0.3444 ns (at most 0.32), _65190_/B 0.3443 ns (at most 0.32)
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 3.7435e+05, recorded as 3.577e+05 (within 7.15e+03)
   SIGNOFF FAIL txe_port (not signed off): 24 passed; failed: electrical, record; open: slack

The slew misses are on the loads of two placement buffers, ``place1164`` (BUFx24, 93 loads) and ``place1861`` (BUFx10, 65 loads), whose routed trees reach their far loads with 334 to 344 ps of slew at SS. P7 passed this check. The global-route correlation record names the same kind of net as the rest of its error (``runs/port_grt_correlation.rst``). A fanout bound on the placement repair, or a repair of those nets in the ECO with the routed parasitics, is the next fix. ``record`` compares the layout with the row that ``--record`` wrote for P7 in ``runs/signoff.csv``; no new row was recorded for P9.

Partition IR drop read 0.385% (2.70 mV), power 25.6 mW at TT, clock skew 21.9 ps and insertion 172.5 ps at SS.
