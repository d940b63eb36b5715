Power by class and by unit (P14, T11)
=====================================

This record splits the sign-off power of release 1.0, the signed-off build of commit 7525259 (runs P14 and T11, ``runs/signoff_run_3.rst``), by cell class and by unit. Every figure comes from the power check of ``signoff run`` at TT in mode func, on the activity of the testbench's ``+test=workload`` run over its whole length, so reset and idle cycles are part of the average.

The run
-------

``scripts/signoff/power_breakdown.py`` reads a level's ``power/instances.tsv``, ``activity/activity.tcl`` and ``layout/final.v`` under ``build/signoff/NAME/``. We pointed it at that build's sign-off folder, which was kept outside the repository (``$RELEASE_BUILD`` below):

.. code-block:: text

   python3 scripts/signoff/power_breakdown.py --signoff $RELEASE_BUILD/signoff txe_port
   python3 scripts/signoff/power_breakdown.py --signoff $RELEASE_BUILD/signoff txe_top

The same is run by ``SIGNOFF_BUILD=$RELEASE_BUILD/signoff scripts/signoff/run.sh power-breakdown``, which passed on both levels:

.. code-block:: text

   total of the classes      82647      25.52
   total of the rows         82647      25.52
   figure power_breakdown_txe_port_mw 25.516
   power_breakdown: pass
   total of the classes    1507708      76.73
   total of the rows       1507708      76.73
   note: the partitions' rows carry no power, and signoff counts each partition with its own run
   figure power_breakdown_txe_top_mw 76.730
   power_breakdown: pass

The clock tree is found in the netlist, not by cell names. The script follows every clock port (``core_clk``, ``port_clk``, ``port_clk0`` to ``port_clk3``, ``cfg_clk``) through buffers, inverters, clock gates and the port clock multiplexer to the flop clock pins and the macro pins. Behind the multiplexer both ``core_clk`` and ``port_clk`` reach a flop, so the flop's clock is the root whose rate its clock pin shows in the activity. A leaf cell is a clock cell that drives a flop, a macro or a clock gate, and its power is split over the units of those loads by count. The clock frequencies are the workload's own: ``core_clk`` 1.1261 GHz (0.888 ns), ``port_clk`` 1.000 GHz in the partition, ``port_clk0`` to ``port_clk3`` 0.996 to 1.002 GHz and ``cfg_clk`` 0.100 GHz at the top.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - txe_port cells
     - txe_port mW
     - txe_top cells
     - txe_top mW
   * - Clock tree
     - 1,565
     - 9.615
     - 296
     - 6.023
   * - Flops
     - 7,150
     - 10.85
     - 4,119
     - 6.090
   * - Combinational
     - 31,634
     - 5.054
     - 14,220
     - 1.524
   * - SRAM macros
     - none
     - none
     - 18
     - 63.09
   * - Partitions
     - none
     - none
     - 4
     - no power in the table
   * - Total of the rows
     - 40,349 (and 42,298 fill, decap and tap)
     - 25.52
     - 14,657 (and 1,489,051 fill, decap and tap)
     - 76.73

The partition level matches the signoff figures (``power_mw`` 25.516, ``clock_power_mw`` 9.615, ``sequential_power_mw`` 10.847, ``combinational_power_mw`` 5.054). The clock tree here is 13.6 nW larger and the combinational class as much smaller. That is the AND2 of the multiplexer's ``core_clk`` leg (``_57595_``), which we count as clock tree because it is on the clock network, while signoff counts it as logic because the func SDC holds ``scan_mode`` at 0. At the top the clock, flop and combinational classes match signoff's to the last digit.

The top's rows add up to 76.73 mW and not to the 204.79 mW of ``power_mw``. The rows of ``u_port0`` to ``u_port3`` carry no power, and signoff adds each partition's own run, as well as ``power.macro_mw`` from ``signoff/txe_top.limits.toml`` for each SRAM:

.. list-table::
   :header-rows: 1

   * - Part of the top's figure
     - mW
   * - Rows of instances.tsv (the script's total)
     - 76.73
   * - Four partitions at 25.516 mW each (run P14)
     - 102.06
   * - ``power.macro_mw``, 16 x 1.5 mW and 2 x 1.0 mW
     - 26.00
   * - Sum, the signoff ``power_mw``
     - 204.79

The signoff ``macro_power_mw`` of 191.16 mW is the SRAM rows (63.09 mW), the partitions and the adders together. Each accumulator unit's four banks draw 12.67 mW by their Liberty, and the two tables of ``u_flag`` and ``u_slot`` 6.20 mW each, mostly internal power at every clock edge.

By unit
-------

A unit is the first part of a flop's instance name, and flops without a ``u_`` part count for the level itself. Combinational cells carry no unit after flat synthesis, so they appear once. The new-value share is the sum over a unit's flops of the Q or QN transition rate divided by the flop's clock frequency, divided by the flop count. It counts value changes, so a flop that loads the value it already holds is not counted.

txe_port:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock
     - Flops mW
     - Leaf clock mW
     - New value %
   * - u_combine
     - 2,649
     - core_clk
     - 4.385
     - 2.407
     - 8.80
   * - u_stage
     - 1,099
     - core_clk
     - 1.598
     - 1.013
     - 4.07
   * - u_disp_fifo
     - 1,054
     - port_clk 1,039, core_clk 15
     - 1.364
     - 0.843
     - 4.86
   * - u_ret_fifo
     - 1,054
     - port_clk 1,039, core_clk 15
     - 1.241
     - 0.836
     - 1.03
   * - u_out
     - 269
     - core_clk
     - 0.630
     - 0.250
     - 32.30
   * - u_ret_buffer
     - 260
     - core_clk
     - 0.372
     - 0.245
     - 3.57
   * - u_disp_frame
     - 136
     - port_clk
     - 0.367
     - 0.092
     - 34.08
   * - u_grant
     - 258
     - core_clk
     - 0.366
     - 0.240
     - 0.90
   * - u_track
     - 209
     - core_clk
     - 0.284
     - 0.197
     - 1.09
   * - u_ret_frame
     - 136
     - port_clk
     - 0.205
     - 0.092
     - 7.79
   * - u_flush_ctrl, u_flush_port, txe_port
     - 26
     - both
     - 0.035
     - 0.023
     - 0.01 to 0.02
   * - All flops
     - 7,150
     -
     - 10.85
     - 6.236
     - 6.96

The rest of the partition's clock tree (trunk, multiplexer and the tree builder's dummy loads) draws 3.379 mW, and the combinational logic 5.054 mW in 31,634 cells.

txe_top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock
     - Flops mW
     - Leaf clock mW
     - New value %
   * - u_regs
     - 791
     - core_clk 704, cfg_clk 87
     - 1.023
     - 0.777
     - 1.68
   * - u_acc0
     - 552
     - core_clk
     - 0.861
     - 0.751
     - 7.89
   * - u_acc1
     - 552
     - core_clk
     - 0.866
     - 0.642
     - 7.93
   * - u_acc2
     - 552
     - core_clk
     - 0.862
     - 0.652
     - 7.77
   * - u_acc3
     - 552
     - core_clk
     - 0.862
     - 0.761
     - 7.81
   * - u_slot
     - 529
     - core_clk
     - 0.778
     - 0.624
     - 3.51
   * - u_flag
     - 471
     - core_clk
     - 0.664
     - 0.571
     - 1.48
   * - u_flag_slice
     - 112
     - core_clk
     - 0.165
     - 0.068
     - 3.19
   * - txe_top, u_core_rst_sync, u_cfg_rst_sync
     - 8
     - core_clk 6, cfg_clk 2
     - 0.0087
     - 0.0076
     - 0.01 to 0.07
   * - u_port0 to u_port3 (clock pins)
     - none
     -
     -
     - 0.017 to 0.021 each
     -
   * - All flops
     - 4,119
     -
     - 6.090
     - 4.930
     - 5.24

The rest of the top's clock tree draws 1.093 mW. The leaf power of ``u_acc0`` to ``u_acc3``, ``u_flag`` and ``u_slot`` includes the buffers that clock their SRAMs.

These agree with the figures that were expected for the partition's flops: ``u_combine`` 4.39 mW with 2,649 flops, ``u_stage`` 1.60 mW with 1,099, ``u_disp_fifo`` 1.36 mW and ``u_ret_fifo`` 1.24 mW with 1,054 each, ``u_out`` 0.63 mW with 269.

What it shows
-------------

No flop of this build is behind a clock gate, so every flop takes every edge of its clock, and flops and their leaf buffers draw 17.1 mW of the partition's 25.5 mW. Yet the partition's flops load a new value in only 7% of cycles on average. The clearest candidates for clock gating are the two FIFOs (1,054 flops each, 4.86% and 1.03%), ``u_stage`` (1,099 flops, 4.07%), and ``u_grant`` and ``u_track`` at about 1%. ``u_combine`` changes more often (8.8%) but is the largest unit, with 6.8 mW of flop and leaf power. At the top, ``u_regs`` (1.68%) and ``u_flag`` (1.48%) are the candidates, while the top's total is dominated by the SRAMs and the four partitions.

Checks and what was not checked
-------------------------------

``scripts/signoff/run.sh --test power-breakdown`` spoils two copies of the partition's table, and the script must reject both:

.. code-block:: text

   test power_breakdown_cut: caught, FAIL power_breakdown: txe_port: /tmp/power_own/power/cut.tsv:29689: cannot parse 'abort_port_n$_SDFF_PN1_  SDFHx1_ASAP7_75t_L' (2 fields)
   test power_breakdown_missing: caught, FAIL power_breakdown: txe_port: abort_port_n$_SDFF_PN1_ (SDFHx1_ASAP7_75t_L) of the netlist has no power row

The same step fails when it cannot make its copies (``test power_breakdown: no flop row in /nonexistent/txe_port/power/instances.tsv to spoil``), and the same match, run by hand on the unspoiled table, reads ``not caught``. By hand, the script also failed on an empty and a missing table, a table and an activity file cut short, a number spoiled in a row, a flop whose output has no activity, a latch cell (unknown class) and a netlist cut before ``endmodule``.

This build has no clock gate cell, so the tracing through ``ICG`` cells and the rate-matching behind a gate were run only on a hand-written netlist of seven cells. The script was not run on a fresh build of the current checkout, because ``build/signoff`` held no power data, and ``make own-signoff`` was not run as a whole. Glitch power is left out by signoff, and the SRAM power is what their Liberty and ``power.macro_mw`` state, so the top's figures are estimates.
