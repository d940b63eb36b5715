Second gated sign-off (P17, T13)
================================

Run P17 is a ``make signoff`` of commit 23c0440 (the fixes from P16) on a clean clone beside the project checkout, with an empty ``build/``, at 8 flow threads and ``-j 8`` for sign-off, started at 19:26 on 2026-12-26. The partition was built by 21:40 and its sign-off ended at about 22:00. The top (run T13) followed on P17's views, and its sign-off ended at about 22:50.

The partition's checks, as the run printed them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  electrical   11 of 13 items passed, 86 s
           fail slew/func/FF: 22 pins over; worst _45276_/A 0.3281 ns (at most 0.32), _45265_/A2 0.328 ns (at most 0.32)
           fail slew/shift/FF: 22 pins over; worst _45276_/A 0.3281 ns (at most 0.32), _45265_/A2 0.328 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed, 87 s
           fail setup/func/SS: -0.070231 ns (at least 0), x_disp_ready to u_out.x_disp_data[21]$_DFFE_PP_/D; 47 of 14438 endpoints miss, by 1.917 ns in all
   PASS  power        4 of 4 items passed, 335 s
   PASS  clocks       13 of 13 items passed, 431 s

The verdict:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 45 s
   FAIL  record       15 of 21 items passed, 0 s
   SIGNOFF FAIL txe_port (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels

Every other check passed, among them lock, mutants (26 of 30 and 19 of 20), coverage, gatesim, equivalence, crossings, clocks, DRC, LVS and IR. ``record`` fails because the gating moved the main figures, and ``runs/signoff.csv`` holds release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14 (release 1.0)
     - P17
   * - ``power_mw``
     - 25.52
     - 18.14
   * - ``clock_power_mw`` / ``sequential_power_mw`` / ``combinational_power_mw``
     - 9.62 / 10.85 / 5.05
     - 6.07 / 7.20 / 4.88
   * - ``cell_area_um2``
     - 5,873.3
     - 5,639.3
   * - ``synth_cells`` / ``placed_cells``
     - 36,837 / 40,348
     - 32,413 / 37,957
   * - ``clock_latency_ns`` / ``clock_skew_ns`` / ``port_skew_ns``
     - 0.212 / 0.036 / 0.011
     - 0.194 / 0.040 / 0.021
   * - ``clock_slew_ps`` (TT, limit 60)
     - 18.1
     - 56.1
   * - ``wire_length_um``
     - 368,878
     - 341,228

The clock-pin slew stands 3.9 ps under its limit, because a 16-flop gate drives its flops directly. That margin is thin and is listed with the misses.

What the fixes of 23c0440 did
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - P16
     - P17
   * - setup in shift (``scan_en`` into the gates)
     - -792.1 ps
     - met
   * - hold in shift at FF
     - -2.4 ps, 22 endpoints
     - met
   * - setup in func at SS
     - -51.5 ps, staging entries' shared write select
     - -70.2 ps, a different path (below)
   * - slew at FF
     - 4 pins, up to 320.9 ps
     - 22 pins, up to 328.1 ps
   * - power at the workload
     - 18.40 mW
     - 18.14 mW (from the power table, goal 20.4 mW)

The shared write select is gone from the worst paths. The shift ECO put 226 delay cells in and left shift hold at FF at +10.0 ps on its own extraction, and sign-off agrees.

The remaining misses
--------------------

Both misses sit on one net. ``x_disp_ready`` steers the final registers of the dispatch output stage, and after the input buffer and a NOR its fanout runs through ``wire7318`` (a BUFx24 that repair placed) into 88 loads and about 99 fF:

.. code-block:: text

      0.4950    0.7052 ^ input external delay
      0.0032    0.7084 ^ x_disp_ready (in)
      0.0264    0.7348 ^ input2616/Y (BUFx4f_ASAP7_75t_SL)
      0.0298    0.7646 v _45079_/Y (NOR2x2_ASAP7_75t_SL)
      0.0269    0.7914 v place1641/Y (BUFx6f_ASAP7_75t_SL)
      0.0508    0.8422 v place1640/Y (BUFx24_ASAP7_75t_SL)
      0.0449    0.8871 v wire7318/Y (BUFx24_ASAP7_75t_R)
      0.1495    1.0365 ^ _45316_/Y (NAND2x2_ASAP7_75t_SL)

The two worst of the 22 pins over the slew limit at FF are loads of that same net (``net7315``). The other twenty were not traced. The input's budget counts from the register nearest the core tree's mean, ``u_combine.ret_slot[3][6]`` at 210 ps, while the capturing ``u_out`` flops are clocked at about 179 ps, so the path also loses some 30 ps to the wider spread of the gated core tree. In release 1.0 the same path met, with a tree spread of about 17 ps.

``wire7318`` is not in P17's ``16_drt`` or ``17_final`` databases and is in ``18_eco_edit``, so the func ECO's ``repair_design`` put it in. The wide-net split runs right after, and it judges a net that an edit changed on the placement estimate with the fitted layer RC, not on extracted wiring, so it passed this 88-load net, which the ECO route then wired to 328 ps at FF.

The fix is not made in this record. The candidates are a split of the nets that the ECO's own repair creates into groups of loads with a driver each, judged on a pessimistic estimate, or a split of ``x_disp_ready``'s fanout ahead of the ECO, and a tighter core tree, so that the mean-nearest reference register stands nearer the output stage's flops.

Power
-----

The sum of ``power/instances.tsv`` of P17's sign-off is 18.138 mW against 25.52 mW in release 1.0, 29% lower and under the 20.4 mW goal.

The top (T13)
-------------

T13 built the top on P17's views with the top's flow unchanged. Its final stage reports, against release 1.0's top (T11) at the same stage:

.. code-block:: text

   FLOW: slow    setup WNS   -40.7 ps TNS    -118.8 ps  hold WNS    0.0 ps TNS      0.0 ps, link-layer inputs    0.0 ps on 0 endpoints
   FLOW: fast    setup WNS    54.8 ps TNS       0.0 ps  hold WNS   -1.4 ps TNS     -3.3 ps, link-layer inputs    0.0 ps on 0 endpoints
   FLOW: slow    core_clk top flops 4030 at 295.1 to 361.7 ps, mean 319.9; flag slice mean 301.4; SRAM pins 231.0 to 278.5 ps
   FLOW: slow    core_clk partition pins 112.1, 97.2, 118.7, 111.5 ps, 161.5 to 208.4 ps inside; skew over both levels 103.0 ps

.. list-table::
   :header-rows: 1

   * - Top, final stage, SS
     - T11 (release 1.0)
     - T13
   * - setup WNS
     - +22.7 ps
     - -40.7 ps
   * - top flops
     - 276.4 to 341.2 ps
     - 295.1 to 361.7 ps
   * - partition pins
     - 94.1 to 109.2 ps
     - 97.2 to 118.7 ps
   * - inside the partition
     - 190.5 to 218.3 ps
     - 161.5 to 208.4 ps
   * - skew over both levels
     - 64.8 ps
     - 103.0 ps

Two things moved. The partition's earliest flops now stand 29 ps earlier inside it, because its core tree spreads wider with the gates, and the top's own flops came out about 19 ps later at the final stage, although the clock tree stage placed the register tree exactly as in T11 (318.1 against 318.2 ps on average, with the same BUFx2 SLVT delay cell ahead of its root). The top's pin targets for the partitions rose from 120.0 to 137.1 ps with the partition's new mid-insertion, and the inner partitions' branches took a delay cell each, so the pins arrive later too. On these figures the top misses its 350 ps insertion limit and the 100 ps skew across the hierarchy, before sign-off. In T13's global-route report the register tree's path runs ``core_clk`` → ``register_tree_delay`` (the BUFx2 SLVT of row C-1) → ``wire3837`` (a BUFx12f that repair put on the clock root's wire, 21 ps) → ``clkbuf_0_core_clk``, which accounts for most of the 19 ps. Whether T11 had such a repeater was not checked.

The top's setup miss is the same path as the partition's: ``x1_disp_ready`` into ``u_port1/x_disp_ready`` reads -32.9 ps at global route, against the setup time that the partition's view carries for that pin, which is the slow fanout net inside the partition.

T13's sign-off:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 1426 s
           fail setup/func/SS: -0.040225 ns (at least 0), x1_disp_ready to u_port1/x_disp_ready; 4 of 11851 endpoints miss, by 0.1169 ns in all
           fail hold/func/FF: -0.001399 ns (at least 0), u_port1/acc_wdata[148] to u_acc1.g_bank[2].wdata_q[20]$_DFF_P_/D; 3 of 11845 endpoints miss, by 0.003254 ns in all
           fail hold/shift/FF: -0.010975 ns (at least 0), u_regs.u_front.held_wdata[11]$_DFFE_PP_/QN to u_regs.op_wdata[11]$_DFFE_PP_/D; 10 of 11845 endpoints miss, by 0.03222 ns in all
   FAIL  clocks       14 of 16 items passed, 2037 s
           fail slew/func/TT: 70.735 ps (at most 60), u_flag.port_bits[2][1]$_DFFE_PP_/CLK; 1 of 4119 pins over
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail top_cells_power_mw: 13.718 (at most 13.637)
   FAIL  record       19 of 22 items passed, 0 s
   SIGNOFF FAIL txe_top (not signed off): 25 passed; failed: slack, clocks, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

The top's power is 175.36 mW against the goal of 184.3 mW (204.79 mW in release 1.0), with 161.64 mW of it in the macros, which count the partitions at P17's 18.14 mW each. The top's own cells read 13.718 mW against 13.637 mW in release 1.0, 0.6% more, with the top's RTL unchanged: its flops draw 6.11 mW (6.09), its clock tree 6.04 mW (6.02) and its other cells 1.57 mW (1.52), the last mostly the extra repair and hold cells of this build. Every other check passed, among them lock, mutants, coverage, gatesim, equivalence, crossings, electrical, IR, DRC and LVS. The own scripts that had reported by 23:05 gave: scan shift simulation pass at both levels, with the chain and clock-gate spoils caught; four-state simulation pass, spoils caught; utilization 52.48% (partition) and 52.41% (top), SLVT 6.54% and 8.00%; clock tree in func: top insertion 361.7 ps (FAIL against 350 ps), partition insertion 224.7 ps, root to partition flop 343.5 ps, skew 36.3 ps within a partition and 77.8 ps across the hierarchy. Flat timing failed: func setup -65.9 ps at SS and hold -2.0 ps at FF, shift hold -11.0 ps at FF, and shift setup -1,397.6 ps at SS through ``scan_en`` into the gates, because ``scripts/signoff/flat_shift.sdc`` gave the top's ``scan_en`` 2 ns outside on top of the top's and the partition's buffer trees. With 500 ps outside (commit after this record) a rerun of flat timing in shift at SS on T13's netlists reads +102.4 ps of setup and +20.7 ps of hold. The other modes and corners were not rerun.
