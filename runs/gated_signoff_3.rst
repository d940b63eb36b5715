Third gated sign-off (P18, T14)
===============================

Runs P18 and T14 took the fixes for the misses of P17 and T13 (``runs/gated_signoff_2.rst``). They were not clean runs. P18 restarted the partition from P17's databases at the first stage that changed (``18_eco_edit``), in a copy of P17's build under ``/var/cache``, with the checkout at commits d725bc1 and f9653f0 and ``signoff/pending`` emptied in the working tree. T14 built the top from synthesis on P18's views: its stamps held the old checkout's absolute paths in the synthesis settings, so every top stage ran again. Both ran at 8 flow threads on 2026-12-26 and 2026-12-27. Each level's sign-off ran as ``signoff run --record`` on that build (partition ``-j 6`` from 01:08 to 01:36, top ``-j 8`` from 01:39), so ``record`` reads not applicable in them and ``runs/signoff.csv`` holds their figures.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Miss in P17 / T13
     - Cause found
     - Change
   * - partition setup -70.2 ps at SS and slew up to 328.1 ps at FF on ``x_disp_ready``'s 88 loads
     - the func ECO's ``repair_design`` buffered the net (``wire7318``) before the wide-net split, which then judged the new net on the placement estimate; on its extracted wiring the net read about 300 ps of slew at its far loads before the ECO
     - ``eco.tcl`` splits nets of more than 24 loads over 75% of the slew limit once before ``repair_design`` too, on extracted wiring (91 split buffers in P18, 139 more after ``repair_design``)
   * - (new in P18) ``slot_gnt_tag[1]`` into ``u_grant.input_grant[1]`` at -0.2 ps at SS after the ECO's whole route
     - two BUFx2 RVT hold cells on an input path that kept 28.4 ps of hold at FF in func and 25.1 ps in shift
     - a Vt ECO stage on the routed database (``eco_vt_shift.tcl``, ``eco_vt.tcl``): two input buffers RVT to LVT, setup WNS +5.6 ps on the flow's extraction
   * - top insertion 361.7 ps and skew across the levels 103.0 ps
     - the top's latest flop was a stray sink 77 um from its leaf; the delay cell of row C-1 (BUFx2 SLVT, 17 ps) put the whole top tree later, while the gated partition's flops no longer come late
     - stray sinks over 40 um from their leaf move to the nearest leaf (40 moved), the root delay is derived again and is none, no CTS dummy loads
   * - top clock-pin slew 70.7 ps at TT
     - the same stray sink
     - as above
   * - top hold -1.4 ps at FF (func) and -11.0 ps at FF (shift)
     - the post-route repair's 5 ps margin on estimated nets; in shift, the routed core tree about 20 ps slower than its estimate against the cfg tree
     - post-route hold margin 8 ps; shift-stage crossings repaired with 25 ps more hold uncertainty (33 ps in all)
   * - top setup -40.2 ps on ``x1_disp_ready``
     - the partition's slow fanout seen through its view
     - the partition fix above
   * - the top's own cells 13.718 mW against 13.637 mW
     - more hold cells (1,627 against 1,313 in T11) and CTS dummy loads (0.052 mW)
     - fewer hold cells follow from the tree change; no dummy loads

A first trial of the Vt ECO wrote its database after extracting parasitics, which drops the router's patches. That partition build's sign-off read 13,615 M2 minimum-area misses and six database wires, each a few nanometres, missing from the GDS (KLayout had joined eight paths at short end segments while streaming, against none for P17's layout). The stage now writes its database before the extraction, and the GDS of P18 streamed with no joined path. That sign-off run was stopped, and P18's is the run after the fix.

Correction to T13's record: it said that most of the top flops' 19 ps came from a repair buffer on the register tree's root wire (``wire3837``) and that whether T11 had one was not checked. It was checked for this record: T11 has the same buffer at the same place (``wire3866``). On T11's and T13's final layouts, read in one OpenROAD session a level at SS, the tree's root input (``clkbuf_0_core_clk/A``) is reached at 87.5 and 100.1 ps. Of the 12.6 ps, 4.3 ps lie on the ``core_clk`` port net and 7.9 ps on the wire from the repeater up the channel between ``u_port1`` and ``u_port2`` to the root, and every level below adds 1 to 5 ps more in T13. The clock tree stage's estimate was the same for both.

The partition (P18)
-------------------

.. code-block:: text

   SIGNOFF PASS txe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Every check passed, among them lock, slack (30 of 30), electrical, clocks, power, goals, faults, mutants (26 of 30, control 19 of 20), coverage, gatesim, equivalence, crossings, DRC, LVS, routing and IR.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14 (release 1.0)
     - P17
     - P18
   * - ``power_mw`` (goal 20.4)
     - 25.52
     - 18.14
     - 18.147
   * - clock / sequential / combinational (mW)
     - 9.62 / 10.85 / 5.05
     - 6.07 / 7.20 / 4.88
     - 6.07 / 7.20 / 4.88
   * - setup WNS at SS (func)
     - +9.9 ps
     - -70.2 ps
     - +6.2 ps
   * - hold WNS (worst, FF shift)
     - +5.6 ps
     - met
     - +7.6 ps
   * - ``x_disp_ready`` worst path at SS
     - met
     - -70.2 ps
     - +32.8 ps (flow's extraction, into ``u_out.x_disp_data[91]``)
   * - clock-pin slew at TT (limit 60)
     - 18.1 ps
     - 56.1 ps
     - 56.2 ps
   * - ``cell_area_um2``
     - 5,873.3
     - 5,639.3
     - 5,642.3
   * - ``wire_length_um``
     - 368,878
     - 341,228
     - 341,451

The clock-pin slew stays 3.8 ps under its limit: a 16-flop gate drives its flops directly. Setup at SS has 6.2 ps.

The top (T14)
-------------

.. code-block:: text

   SIGNOFF PASS txe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed, among them lock, levels (the partition's report reads PASS), slack (36 of 36), clocks, electrical, goals, mutants (93.3%, control 95%), coverage, gatesim, equivalence, crossings, DRC, LVS and IR. The top's final stage reads, at SS:

.. code-block:: text

   FLOW: slow    setup WNS    38.7 ps TNS       0.0 ps  hold WNS    0.0 ps TNS      0.0 ps, link-layer inputs    0.0 ps on 0 endpoints
   FLOW: slow    core_clk top flops 4030 at 277.4 to 340.3 ps, mean 299.4; flag slice mean 284.3; SRAM pins 211.3 to 243.2 ps
   FLOW: slow    core_clk partition pins 115.2, 100.4, 100.0, 114.8 ps, 161.2 to 208.2 ps inside; skew over both levels 79.1 ps
   FLOW: hold buffers 1469, 149.9 um2, 5.12% of the standard-cell area

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (release 1.0)
     - T13
     - T14
   * - ``power_mw`` (goal 184.3)
     - 204.79
     - 175.36
     - 175.21
   * - ``top_cells_power_mw`` (goal 13.637)
     - 13.637
     - 13.718
     - 13.527
   * - clock / sequential / combinational (mW)
     - 6.02 / 6.09 / 1.52
     - 6.04 / 6.11 / 1.57
     - 5.87 / 6.10 / 1.56
   * - setup WNS at SS
     - +22.9 ps
     - -40.2 ps
     - +39.4 ps
   * - hold WNS at FF (func and shift)
     - +4.3 ps
     - -1.4 / -11.0 ps
     - +0.6 ps (``u_port2/acc_wdata[157]`` into ``u_acc2.g_bank[2].wdata_q[29]``)
   * - clock-pin slew at TT (limit 60)
     - within
     - 70.7 ps
     - 29.9 ps
   * - top flops at SS, flow's final stage (limit 350)
     - 276.4 to 341.2 ps
     - 295.1 to 361.7 ps
     - 277.4 to 340.3 ps
   * - skew over both levels, flow's final stage (limit 100)
     - 64.8 ps
     - 103.0 ps
     - 79.1 ps
   * - hold buffers
     - 4.60%
     - 5.62%
     - 5.12%

Hold from the partitions into the top's bank stages at FF is the thinnest margin: 0.6 ps. Without the delay cell of row C-1 these paths gained its 13 ps, but the post-route repair now sees them with an 8 ps margin against the estimate and the final extraction reads them nearly at zero. Flat timing, which in release 1.0 read hold inside a level 4 to 6 ps worse than the level alone, is the own script that judges it.

Own scripts
-----------

``make -k own-signoff`` on this build (02:20 to 02:50), every step and its spoiled-input test:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - pass at both levels (3 and 16 chains, 2,652 shift cycles, no mismatch); spoiled chain and gate test enable caught
   * - four-state simulation
     - pass at both levels; X on a port caught
   * - flat timing, func and shift, SS, TT and FF
     - pass; worst setup +20.9 ps (core_clk, func SS), worst hold +0.9 ps (core_clk, FF, both modes)
   * - clock tree, func and shift
     - pass; top insertion 340.3 ps, partition 223.2 ps, root to partition flop 338.6 ps, skew 36.9 ps in a partition and 62.9 ps across the levels (core_clk); port clocks 187.8 ps and 19.8 ps
   * - utilization, SLVT
     - pass; 52.48% / 52.41%, SLVT 6.53% / 8.03%, widest channel 6.0 um
   * - hold report
     - pass; hold buffers 5.49% / 5.10%, TT hold +14.9 ps (partition, shift) and +15.9 ps (top, flat)
   * - IR over both levels
     - pass; VDD 1.857%, VSS 2.299%
   * - power breakdown
     - pass; partition 18.147 mW; top's own cells and macros 76.62 mW, of which the SRAM clock pins 63.09 mW as in release 1.0 (no SRAM clock is gated)

The flat hold figure and sign-off's top hold name the same kind of path, a partition's ``acc_wdata`` into a bank's write-data stage at FF. Both pass with under 1 ps.
