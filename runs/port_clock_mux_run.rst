Partition with the port tree clock mux
======================================

Run P10 is the first whole build of the partition with the port tree's clock multiplexer (Timing constraints, section Shift-mode clock of the port tree), the new scan-link buffering in placement repair and the new ECO stage. It ran ``make port-final port-views`` at 6 threads on a clean build folder, with the partition's inputs of commit 0f18633. Its whole sign-off run read one miss, and run P12 repeats its last stages with the fix.

Placement and global route
--------------------------

A first start of the trial, on the RTL with the registered return match that was later taken back (design review row S-2), stopped improving at global route. Repair left -136.0 ps after the first round and -99.6 ps after the second, on ``x_disp_data[33]``. That output register also feeds its own enable logic, so placement repair had not recognized it as an output register and had left its scan link to ``u_combine.acc_wdata_n[108]``, 62 um away, on its QN net (42 fF, 550 ps of slew). Placement repair now buffers the long scan links of every register that drives an output port's path. With that change, P10 read the figures below (SS, flow estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - P9
     - P10
   * - scan links of output registers buffered
     - 267
     - 371
   * - shift stage, balance buffers on the core root
     - 1 (in the clock tree stage)
     - 1
   * - hold buffers after the func hold stage
     - 2.73%
     - 2.66%
   * - setup after the first global route repair
     - -42.4 ps
     - -48.3 ps
   * - setup after the second global route repair
     - +8.5 ps
     - +7.1 ps
   * - setup at ``17_final``, extracted
     - -11.7 ps
     - -3.0 ps
   * - setup after the ECO, extracted
     - -7.1 ps
     - +4.1 ps

The ECO stage found 6 nets over 85% of the slew limit, split them with 15 buffers, changed no flop, and estimated +12.9 ps before the route. Detailed routing after it ended with 0 violations.

Sign-off of P10
---------------

``signoff run signoff/txe_port.toml`` on P10 passed 26 checks, among them electrical (no slew violation), setup at every corner, gate-level simulation, equivalence, RTL matching, crossings, clocks, IR, DRC, LVS and record. It failed one:

::

   FAIL  slack        29 of 30 items passed, 224 s
           fail hold/shift/FF: -0.006491 ns (at least 0), u_ret_fifo.wr_gray[2]$_SDFFE_PN0P_/QN to u_ret_fifo.u_wr_ptr_sync.stage1[2]$_SDFF_PN0_/D; 2 of 14299 endpoints miss, by 0.006749 ns in all

In shift both trees start at the ``core_clk`` pin, and the shift stage had balanced their mean arrivals within 12 ps on placement parasitics (core tree 212.8 ps, port tree 220.9 ps at SS). No later stage times shift, and on the routed layout at FF the port tree reached ``wr_gray[2]`` at 101.9 ps while the core tree reached the synchronizer at 141.8 ps. The Gray pointer's direct path into the synchronizer then missed hold.

The fix is a stage of its own after the final stage, ``18_eco_shift`` (``eco_shift.tcl``). It extracts the routed layout, reads the shift SDC, and puts a delay cell on the first pin after the launching register of each path between the port tree and the core tree whose hold slack is under 10 ps, until none is left. The func ECO stage then takes up every signal wire and routes the partition again, as it did before. On P10's ``17_final`` the stage read -6.9 ps of shift hold at FF, added 6 cells and estimated +5.1 ps, and the func ECO after it started from the same -3.0 ps of setup as without it. A first version that put the cells at the capture pins also delayed a func path from ``core_clk`` through the synchronizer's clear gate (-20.4 ps before the func ECO), so the cells now go on the launching side.

The release run of commit 0f18633 (P11) built the same partition at 8 threads and matched P10 figure for figure, so it carries the same miss.
