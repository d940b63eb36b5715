Top tree delay, wide-net split and flat budgets (run T10)
=========================================================

The clean run of 0f18633 (T9 with P11, ``runs/signoff_run_2.rst``) left three misses that the partition's shift ECO does not touch: the top's slew on one placement buffer's net, shift skew across the hierarchy, and flat setup at SS. Run T10 is the top built again with the fixes below, against the partition views of run P13, at 6 threads. Its partition stages were not rerun, so it is not a clean run.

Causes
------

Slew. In T9 every miss was a load of ``net1350``, driven by placement buffer ``place1350`` (BUFx10) with 100 loads in a 20 x 10 um cluster of the flag sequencer. Placement repair buffered it from its Steiner estimate, and the routed tree came out longer.

::

   fail slew/func/SS: 39 pins over; worst _18396_/B 0.351 ns (at most 0.32), _12504_/B 0.3509 ns (at most 0.32)
   fail slew/func/FF: 52 pins over; worst _18396_/B 0.3667 ns (at most 0.32), _12504_/B 0.3666 ns (at most 0.32)

Shift skew. In shift the partitions' port trees hang on ``core_clk`` behind their clock multiplexer, and the latest of their flops came 111.0 ps after the top's earliest flop. The top's own flops spread over 66 ps (254.3 to 320.1 ps at SS), and the partitions' pins could not be clocked earlier, because the trunk to them already had no delay cell.

::

   core_clk top: 4030 flops at 254.3 to 320.1 ps
   core_clk u_port0: pin 112.1 ps, 7150 flops at 325.5 to 365.2 ps, 213.4 to 253.1 ps from the pin, skew 39.7 ps
   FAIL clock_tree: core_clk_hierarchy_skew_shift_ps 111.0 ps over 100 ps

Flat setup. The worst flat path was ``xf_ready`` into ``u_flag_slice.spare_data[5]`` at -3.5 ps, which the top alone passes. The top's SDC counts the crossbar budgets from the register nearest the mean clock arrival (``at_mean_arrival``). With the partitions as timing views that mean covers the top's flops only, because ``at_mean_arrival`` skips hardened blocks. Flat, the partitions' 19,164 flops joined it, and the reference moved about 30 ps later.

Fixes
-----

* ``drt_top.tcl`` splits every net that reads over 85% of the slew limit on the extracted layout into groups of at most 24 loads, before its hold repair. The split is the partition ECO's, now in ``wide_nets.tcl`` for both levels (the partition's ECO database came out byte-identical after the move).
* ``cts_top.tcl`` puts one delay cell ahead of the register tree's root, chosen on the placement estimate to move the top's flops about 20 ps later (Design specification, section Clock plan). It chose BUFx2 SLVT, 17.3 ps on the estimate.
* The flat timing script reads the top's SDC with the budgets counted from the same references as the top's own sign-off (Own sign-off scripts, section Flat timing). On T9's layout flat setup at SS then reads +4.1 ps, the partition's own figure.

A review of the tree delay found two minor faults, rows C-1 and C-2 of the design review. The delay costs hold on partition-to-top paths at FF, and the top's hold repair pays for it with more buffers.

Results
-------

``signoff run`` with ``--only parasitics,slack,electrical,clocks,record,goals`` (goals reads bench figures, so it could not run here):

::

   PASS  parasitics   3 of 3 items passed, 525 s
   FAIL  electrical   13 of 14 items passed, 525 s
           fail pending/*: nothing fails under the pending row txe_top:electrical: remove the row
   PASS  slack        36 of 36 items passed, 526 s
   PASS  clocks       16 of 16 items passed, 1007 s
   PASS  record       4 of 4 items passed, 0 s
   figures: period_ns=0.888 setup_slack_ns=0.024105 hold_slack_ns=0.00356

The only electrical item that failed is the pending row that T9 had needed, which this checkout still held. The flow's final stage reports 20 nets split with 27 buffers and no slew miss at any corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (P11 views)
     - T10 (P13 views)
   * - Slew misses, SS / FF
     - 39 / 52 pins, worst 351 / 367 ps
     - 0 / 0
   * - Setup at SS, sign-off
     - +6.1 ps
     - +24.1 ps
   * - Hold at FF, sign-off
     - +7.0 ps
     - +3.6 ps
   * - Top flops at SS (flow)
     - 254.3 to 320.1 ps
     - 276.9 to 342.4 ps
   * - Skew across levels, func / shift (own script)
     - 90.2 / 111.0 ps
     - 65.7 / 76.0 ps
   * - Top insertion (own script)
     - 320.1 ps
     - 342.4 ps
   * - Flat setup at SS, core_clk
     - -3.5 ps
     - +11.7 ps
   * - Flat shift hold at FF, core_clk
     - -6.9 ps
     - +4.8 ps
   * - Hold buffers, top
     - 3.91%
     - 4.60%
   * - Cells, cell area
     - 18,112, 2,869.3 um2
     - 18,458, 2,915.8 um2

T10's flat and clock figures are read with P13's partition, whose shift ECO repaired the partition's crossing. DRC, LVS, IR, power, gate-level simulation, equivalence and the other checks were not run on T10. The next clean ``make signoff`` carries all three fixes.
