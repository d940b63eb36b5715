Second clean make signoff (P11, T9)
===================================

``make signoff`` ran on a clean checkout of commit 0f18633 with an empty ``build/`` folder, from 03:01 to 06:11 at 8 threads. It built both levels, ran the whole ``signoff run`` of each, built every hand-off view and ran the own scripts. It exited with an error, because neither level reads SIGNOFF PASS and two own scripts fail. The commit holds the port tree's clock multiplexer, the scan-link buffering of placement repair, the new ECO stage, the top's link-layer budgets from the pin and its shift repair margin. Its partition stages repeat run P10 at 6 threads figure for figure.

Summary from ``build/signoff/summary.txt``:

::

   txe_port: FAIL
   txe_top: FAIL
   views: pass
   own-signoff: FAIL

Partition (P11)
---------------

26 checks pass, among them electrical, setup at every corner, hold in func at every corner, gate-level simulation, equivalence, RTL matching, crossings, clocks, IR, DRC, LVS and record.

::

   FAIL  slack        29 of 30 items passed, 130 s
           fail hold/shift/FF: -0.006491 ns (at least 0), u_ret_fifo.wr_gray[2]$_SDFFE_PN0P_/QN to u_ret_fifo.u_wr_ptr_sync.stage1[2]$_SDFF_PN0_/D; 2 of 14299 endpoints miss, by 0.006749 ns in all
   SIGNOFF FAIL txe_port (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The cause and its fix are in ``runs/port_clock_mux_run.rst``.

Top (T9)
--------

27 checks pass, among them slack (setup +6.1 ps at SS, hold +7.0 ps, in both modes at every corner), IR, DRC, LVS, gate-level simulation, equivalence and record. The shift hold miss of T7 on the register port's handshake is gone.

::

   FAIL  electrical   7 of 13 items passed, 768 s
           fail slew/func/SS: 39 pins over; worst _18396_/B 0.351 ns (at most 0.32), _12504_/B 0.3509 ns (at most 0.32)
           fail slew/func/FF: 52 pins over; worst _18396_/B 0.3667 ns (at most 0.32), _12504_/B 0.3666 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail txe_port: build/signoff/txe_port/report.json says FAIL
   SIGNOFF FAIL txe_top (not signed off): 27 passed; failed: electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

Every slew miss is a load of one net, ``net1350``, driven by the placement buffer ``place1350`` (BUFx10) with 100 loads. Its routed tree is longer than the estimate that placement repair buffered from, the same fault that the partition's ECO stage now mends with its wide-net split. The top has no ECO stage yet.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 16 chains, 2,652 shift cycles, with the port clock pins held low
   * - four-state simulation
     - pass
   * - flat timing
     - fail: func setup at SS -3.5 ps on ``core_clk`` (not traced), shift hold at FF -6.9 ps (the partition's crossing). Port clocks +42.5 ps setup at SS (-5.8 ps in the faf9312 candidate), shift hold +27.2 ps at SS and +7.8 ps at TT (-66.8 and -58.0 ps before).
   * - clock tree
     - func pass (core_clk top 320.1 ps, partition 232.4 ps, root to partition flop 344.5 ps, skew 18.5 ps within a partition and 90.2 ps across levels). Shift fails on core_clk skew across levels, 111.0 ps against 100 ps, because the port trees now hang on core_clk in shift too.
   * - utilization
     - pass, 56.90% and 52.41%
   * - SLVT
     - pass, 6.58% and 7.50%
   * - hold report
     - pass, hold buffers 3.14% and 3.91%, TT hold +14.9 ps in func and +7.5 / +7.8 ps in shift
   * - IR over both levels
     - pass, VDD 0.466% + 1.786% = 2.252%, VSS 0.322% + 2.034% = 2.356%

Each own script was seen failing on its spoiled input in the same run.

After the run
-------------

Run P12 repeated the partition from P10's ``17_final`` with the shift ECO stage. Its first attempt left the 6 new delay nets without routing guides, and the ECO route stopped with ``FLOW-ERROR: unrouted nets remain after the ECO``. The second attempt routed, but the stage had taken a gate's output for the first pin after the launching register, so the 6 delay cells drove against the gates. The partial sign-off run caught it (structure: 6 undriven pins and 6 nets with fighting drivers, equiv: 6 synchronizer registers differ). Shift hold met there, but setup at SS read -3.6 ps on ``u_combine.buf_data[1][116]`` behind placement buffer ``place944``, and 5 pins read up to 0.7 ps over the slew limit, both from a route that differed from P10's. The stage now finds the pin by direction (commit 03f20f3). Run P13 took that stage on P10's database from ``17_final`` on, at 6 threads. The stage added 7 delay cells between the Gray pointer registers and their synchronizer gates (shift hold at FF -6.9 to +5.1 ps estimated), the func ECO changed no flop, and the route after it read +9.8 ps of setup at SS in the flow. The partition's whole sign-off run on P13 passed every check. Its one failing item was the pending row for the shift hold, under which nothing failed any more:

::

   FAIL  slack        30 of 31 items passed, 112 s
           fail pending/hold/shift/FF: nothing fails under the pending row txe_port:slack:hold/shift/FF: remove the row
   figures: ... setup_slack_ns=0.009908 hold_slack_ns=0.00558 ... exceptions=12 ...

With that row removed (commit 233fec8), the same sign-off run on P13 read:

::

   SIGNOFF PASS txe_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

P13 is not a clean run. It starts from P10's ``17_final``, whose stages have the same inputs in commit 03f20f3 and repeated figure for figure in P11, but a clean run of 03f20f3 has not been made, and the top was not rebuilt on P13's views.

Open after this run, as listed in ``signoff/pending``: a clean run with the shift ECO stage, the top's slew on ``net1350``, the top's levels, flat setup at SS of -3.5 ps, and shift skew across levels. Setup at SS in both the partition and flat timing is within a few picoseconds of zero, and the route after each ECO moves it by up to 8 ps, so a partition run of the present flow can still land on either side.
