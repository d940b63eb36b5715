Read data across a core reset, scan_en at the top (P20, T16)
============================================================

Three faults were found against release 1.1. A register read acknowledged just after a core reset could return 0, the top's shift constraints held ``scan_en`` at its port and so never timed it into the partitions' clock gates, and the hold-buffer report left out the delay cells of the partition's shift ECO. The RTL fix changes the top only, so P20 rebuilt the partition from unchanged inputs and T16 built the top from synthesis on P20's views.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Fault in release 1.1
     - Cause
     - Change
   * - an acknowledged read of RING (holding 4, reset value 12) returned 0 when ``core_rst_n`` fell 19 to 37 ns after the request
     - ``core_rdata`` had a synchronous clear on the core reset, and the front end, which still sees ``core_up`` high for up to two ``cfg_clk`` edges after the reset has reached the core, captured the cleared word
     - ``core_rdata`` has no reset (``txe_regs.sv``). The held request registers on the cfg side already had none. The crossing reason now says so.
   * - ``scan_en`` into the partitions' 552 clock-gate test enables untimed at the top in shift, in sign-off and in the hand-off SDC
     - the top's shift SDC held ``scan_en`` at 1 at its port, and the partition's views had no arc for it, because the functional SDC false-paths it
     - the top's shift SDC holds the SE pins of the top's scan flops and gives ``scan_en`` 500 ps outside. ``views.tcl`` writes setup and hold arcs from ``scan_en`` to both clocks, with its paths to the scan flops' SE pins cut as shift holds them
   * - hold-buffer share of the partition read 5.49% where it is about 5.7%
     - the report matched ``hold*`` names only, and the shift ECO names its delay cells ``shift_mend<N>``
     - ``hold_buffers.tcl`` counts them too

The bench got a 64-read sweep of a core reset across a read of RING, at the end of the cfg_reset run, since sign-off takes at most twelve runs (a thirteenth run failed its design check in CI: ``bench/runs: 13 runs (at most 12)``). On the RTL of release 1.1 it fails:

.. code-block:: text

   ERROR 18127000 ps [cfg_reset] step 7: RING read 0 with the core reset 19000 ps after the request, expected 4 or 12
   reset_read: 64 of 64 reads checked, 49 gave the old value 4, 7 the reset value 12 and 8 another value, handshake 70000 ps

With the fix the same sweep reads 57 times 4 and 7 times 12. The bench also takes the specification's new minimum core reset of 10 ``core_clk`` cycles and its tighter windows for the valids and readies after a core reset.

The runs
--------

Both levels were built from an empty build folder under ``/var/cache`` on 2026-12-27 at 8 flow threads, with the checkout moving from commit 1c85898 to fca5769 during the runs. Every stage stamp matched the flow inputs of fca5769 afterwards, so the databases are those of fca5769. P20 ran from 12:23 to 15:11 (views at 15:11), T16's placement from 12:50 and its stages from the clock tree on from 15:12 to 15:41. Each level's sign-off ran as ``signoff run --record`` on that build (partition ``-j 6`` from 15:11 to 15:30, top ``-j 12`` from 15:47 to 16:22), so ``record`` reads not applicable in them. The own scripts ran after them. A clean ``make signoff`` of the resulting commit from a clean clone has not been run.

.. code-block:: text

   SIGNOFF PASS txe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS txe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` rewrote the partition's 19 figures in ``runs/signoff.csv`` unchanged: P20 repeats every recorded figure of P18 and P19 (setup +6.2 ps, hold +7.6 ps, 18.147 mW, 5,642.3 um2). The top's figures changed with its new synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15 (release 1.1)
     - T16
   * - ``power_mw`` (goal 184.3)
     - 175.21
     - 175.15
   * - ``top_cells_power_mw`` (goal 13.637)
     - 13.527
     - 13.471
   * - setup WNS at SS, func
     - +39.4 ps
     - +20.3 ps (``xf_ready`` into ``u_flag_slice.out_data[47]``)
   * - setup WNS at SS, shift
     - ``scan_en`` not timed
     - +22.9 ps (``scan_en`` to ``u_port0/scan_en``, against the view's port_clk arc)
   * - hold WNS, worst (FF, func and shift)
     - +0.6 ps
     - +3.5 ps (``u_port3/acc_wdata[96]`` into ``u_acc3.g_bank[1].wdata_q[32]``)
   * - ``synth_cells``
     - 14,529
     - 14,506
   * - ``cell_area_um2``
     - 2,937.35
     - 2,944.72
   * - top flops' insertion at SS (limit 350)
     - 340.3 ps
     - 342.8 ps
   * - skew across the levels, core_clk
     - 62.9 ps
     - 66.8 ps
   * - hold-buffer share, txe_port / txe_top (report)
     - 5.49% / 5.10%
     - 5.73% / 5.60%

The partition's share rises only because the report now counts the shift ECO's cells. The flow's own count at the end of P20 read 3,283 cells, 5.67%, and the report counts 3,370 cells, 5.73%.

scan_en at the top
------------------

The partition's SS view carries setup arcs of 1,331 ps from ``scan_en`` to ``core_clk`` and 1,648 ps to ``port_clk``, and the FF view 813 and 1,001 ps. Without the cut to the SE pins, a trial on P20's hold-repaired placement carried the flops' SE chain instead (1,795 ps to ``port_clk``). At the top, ``scan_en`` reaches the partition pins 2.37 ns after its own pin at SS, through a chain of buffers that ``repair_design`` built for slew alone, since the flow does not time this net. With 500 ps outside, the top's shift sign-off meets it with +22.9 ps at SS on the ``port_clk0`` arc of ``u_port0``, +1,037 ps at TT and +1,595 ps at FF. Flat timing of the top in shift (``flat_shift.sdc`` now only holds the partitions' SE pins) reads +26.6 ps of setup at SS on ``core_clk``, and a separate flat session showed that this worst shift path is ``scan_en`` into the test enable of ``u_port0/u_ret_fifo.g_entry[7].g_gate[6]``, a return-FIFO gate on the port side. The view's ``port_clk`` arc counts from the partition's ``port_clk`` pin, which the top reaches about 105 ps before the ``core_clk`` pin that clocks the port side in shift, while flat timing derates the partition's own path, which the view's arc, a constraint, does not. The two figures agree within 4 ps.

Own scripts
-----------

All pass, each with its spoiled input caught: scan shift (16 chains, 2,652 shift cycles), four-state simulation, flat timing (worst setup +19.9 ps at SS func, worst hold +4.2 ps at FF), targets (utilization 52.48% and 52.41%, channels 6.0 um, SLVT 6.53% and 8.71%, top insertion 342.8 ps, partition 223.2 ps, root to partition flop 349.1 ps, skew 36.9 and 66.8 ps), hold report (TT hold +16.1 / +14.9 ps in the partition, +13.9 / +14.6 ps flat at the top), IR over both levels (VDD 2.239%, VSS 2.289%) and the power breakdown.

The make signoff in the same build
----------------------------------

After these figures were committed, ``make signoff JOBS=6`` ran in the same checkout and build from 16:37 to 17:47, with nothing left for the flow to make. It printed:

.. code-block:: text

   txe_port: pass
   txe_top: FAIL
   views: pass
   own-signoff: pass

The partition read ``SIGNOFF PASS txe_port: 29 passed`` with ``record`` (21 of 21 items). The top read ``SIGNOFF FAIL txe_top: 28 passed; failed: levels, record``, because both levels' runs had started together and the top's run found no partition report: ``levels`` gave ``txe_port: no run of its own has judged this GDS``, and ``record`` gave ``power_mw: 102.56, recorded as 175.15``, the top without its four partitions' 18.147 mW each. In a build from scratch the top's flow still runs when the partition's sign-off ends (in this build, 29 minutes of top stages after the partition's views against 19 minutes of partition sign-off), and ``levels`` passed in both release runs. The Makefile now starts the top's run only after the partition's has ended. The top's run alone, on the same build with the partition's report of that make signoff in place (``--out build/signoff/txe_top_rerun``, ``-j 10``, 17:27 to 17:58), read ``SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with ``levels`` (1 of 1) and ``record`` (23 of 23) passing. The views and own scripts of the make signoff passed on the failed top run's outputs, whose netlist, SPEF and figures are those of the same database.

Not run, and left
-----------------

- No clean ``make signoff`` of this commit from a clean clone. The partition's hand-off views differ from P19's only by the ``scan_en`` arcs. They were not compared byte for byte with P19's, whose build is gone.
- The partition's final stage counts 37,987 cells in P20, where the run table's rows of P18 and P19 give 37,988. Every figure that ``record`` keeps is equal (cell area 5,642.27 um2, wire length 341,451 um, setup, hold and power), and the difference of one cell was not traced, since P19's build is gone.
- The top's scan_en chain takes 2.37 ns at SS. It meets the 500 ps budget, but a tester must keep to that budget or leave out one test clock pulse after each change (integration notes, section Port budgets). The flow leaves this net untimed.
- At the top's placement, before the tree, the placement-stage abstract gives each partition's ``port_clk`` pin a macro clock-tree delay of -1,845 ps, so the 259 link-layer inputs of each port read -1,576 ps there. From the clock tree on the top reads the routed views, which have no such value. This was seen in T16 and not compared with earlier runs.
