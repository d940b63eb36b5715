Release candidate faf9312 (failed sign-off)
===========================================

Commit faf9312 (RTL of dc3c40d), with the documents and records committed after it, was the first release candidate. The commits after faf9312 change no file that the build reads, except the order in which make builds two stamps (``flow/flow.mk``, ``flow/top.mk``) and the summary lines of the ``signoff`` target (``Makefile``), neither of which changes a database. Its ``make signoff`` failed at both levels (runs P9 and T7), so it is **not signed off** and was not released. Release 1.0 is commit 7525259 (``runs/release_1_0.rst``).

The run
-------

``make signoff`` ran on a clean checkout of faf9312 with an empty ``build/`` folder, from 20:36 to 23:49 on 2026-12-25, at 8 flow threads and ``-j 8`` for sign-off. It built the partition (run P9), its sign-off beside the top's flow (run T7), the top's sign-off, the hand-off views and the own scripts. A make from an aborted start of the same run (commit 6146776) was still alive in the same ``build/`` folder and rebuilt the top's stages 2 to 13 from 22:13 until it was stopped at 22:22, while T7 went on. Both ran the same scripts on the same inputs, but T7 is not a single-make run (``runs/port_route3.rst``). ``signoff/pending`` was brought up to date before each level's sign-off started, as the rows must match what fails.

The summary that make wrote:

.. code-block:: text

   txe_port: FAIL
   txe_top: FAIL
   views: pass
   own-signoff: FAIL

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL txe_port (not signed off): 24 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL txe_top (not signed off): 26 passed; failed: slack, record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a checkout that has no locked copy beside it; the locked limits are the files under ``signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
     - Cause
   * - txe_port
     - slack (open)
     - setup at SS -7.1 ps, 4 endpoints
     - bank read return into the combine unit's adder input (``ret_slot[4]`` to ``add_old``)
   * - txe_port
     - electrical
     - 41 pins over 320 ps of slew at SS (worst 344 ps)
     - loads of two high-fanout placement buffers
   * - txe_port
     - record
     - wire length 374,354 um against 357,700 um recorded for P7
     - no row recorded for P9
   * - txe_top
     - slack
     - hold in shift at FF -2.0 ps, 1 endpoint
     - ``u_regs.u_front.held_wdata[4]`` into ``u_regs.op_wdata[4]``
   * - txe_top
     - record
     - cell area 2,896.7 um2 against 2,799.2 um2 recorded for T4
     - no row recorded for T7
   * - txe_top
     - levels (open)
     - the partition's run fails
     -

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - pass, 3 chains in the partition and 16 at the top, 0 mismatches
   * - four-state simulation
     - pass at both levels, register read acknowledged with data 00000003
   * - flat timing
     - fail: func setup at SS -7.1 ps (core_clk) and -4.8 to -5.8 ps (port_clk0 to 3); shift hold -66.8 ps at SS, -58.0 ps at TT, -57.8 ps at FF; func hold at FF +5.6 ps
   * - clock tree
     - pass: core_clk top insertion 319.3 ps, partition pin to flops 179.3 ps, root to partition flop 313.5 ps, skew 24.3 ps within a partition and 61.3 ps across levels; port clocks 197.8 ps in the partition, skew 23.0 ps
   * - utilization (floorplan)
     - pass: 56.85% and 52.41% (routed 63.52% and 53.29%), channels 6.0 um
   * - SLVT
     - pass: 5.61% and 5.09%
   * - hold report
     - hold buffers 2.73% and 5.45% pass; TT hold in func +13.8 ps at both levels; TT hold in shift fails at the top, -58.0 ps
   * - IR over both levels
     - pass: VDD 0.385% + 1.703% = 2.089%, VSS 0.332% + 2.044% = 2.376%

Every spoiled input was caught by its script. The hold report of the top, in shift at TT, as the script wrote it:

.. code-block:: text

   figure hold_core_clk_shift_TT_ps             -58.0   limit 0 at least
   FAIL tt_hold: txe_top core_clk hold slack -58.0 ps at TT (shift)
   path    -58.0 ps  u_port2/u_ret_fifo.wr_gray[0]$_SDFFE_PN0P_/QN -> u_port2/u_ret_fifo.u_wr_ptr_sync.stage1[0]$_SDFF_PN0_/D
   path    -57.9 ps  u_port1/u_ret_fifo.wr_gray[0]$_SDFFE_PN0P_/QN -> u_port1/u_ret_fifo.u_wr_ptr_sync.stage1[0]$_SDFF_PN0_/D

and of the partition, in func at TT:

.. code-block:: text

   1684 hold buffers, 159.7 um2 of 5855.1 um2 standard-cell area
   figure hold_buffer_area_pct                   2.73   limit under 8.0
   figure hold_worst_func_TT_ps                  13.8   limit 0 at least

Open items
----------

Every miss above stands in ``signoff/pending`` with its figure and cause. The shift-mode crossings have had two trials (``runs/shift_clock_mux.rst``); the port-tree clock multiplexer met them at every corner through hold repair and is the next change. The partition's setup miss and slew misses need a register stage or more ECO rounds, and a fanout bound on the placement buffers. After the run, ``signoff run --record`` on the same databases wrote the rows of P9 and T7 into ``runs/signoff.csv``. Those runs read SIGNOFF OPEN at both levels (``txe_port``: slack and electrical open; ``txe_top``: slack and levels open), since the other misses are listed and the record check only writes.
