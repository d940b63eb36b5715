Top level from placement to route, first trial
==============================================

This run took ``txe_top`` from the placed database through the clock tree, scan-shift hold repair and global routing into detailed routing (``flow/top.mk``, stages 11 to 15), where it stopped before fill. The RTL was that of commit 8226e19 with the flag bus slice ``u_flag_slice``. The routed partition views did not exist yet, so we wrote SS, TT and FF timing models of ``txe_port`` from its clock-tree database (stage 13) into a scratch folder and read those instead of the placement abstract. Every figure below therefore rests on a partition model without routing parasitics and on typical-only SRAM views, and is an estimate. Timing is at SS with placement or global-route parasitics unless a line says otherwise.

Placement
---------

The slice removed the old failure. Without it every failing path started at ``xf_ready``, which arrives 445 ps into the cycle on the south edge and had to reach the flag sequencer 140 um away. With the slice the placed top met timing at once, but global placement had left the slice's 111 flops at y = 125 um, halfway to the flag sequencer, where the 443 ps that ``xf_ready`` and ``xf_data`` have inside the top go on wire. ``flow/scripts/timing_top.tcl`` now moves the slice's flops, and the unnamed gates that feed only the slice, into the port-buffer strip around the xf pins before it repairs setup::

    FLOW: 452 u_flag_slice cells moved to the xf pins
    worst slack max -336.50
    worst slack max 7.82
    FLOW: u_flag_slice 111 flops centred at 222.0, 1.4 um, xf pins centred at x = 222.4 um
    FLOW: bank register stages lie 2.4 um from their bank on average, 2.8 um at worst

.. list-table::
   :header-rows: 1

   * - Placed top
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Failing endpoints
   * - commit 8226e19, no slice
     - -47.7
     - -3,800
     - 161
   * - slice, left where global placement put it
     - +15.8
     - 0
     - 0
   * - slice at the xf pins, after repair_timing
     - +7.8
     - 0
     - 0

Clock tree
----------

The first tree was built with the partitions and SRAMs as the tree builder's macro sinks. The placement abstract's ``core_clk`` pin carries 2.2 pF of unbuffered flops, so the macro tree came out slow, and the builder balanced the registers against it with 246 BUFx12 delay buffers in one chain at the root (27 ps each, about 7 ns). We now take every SRAM and partition clock pin off the net before ``clock_tree_synthesis``, build the register tree alone, and hang each macro pin on it afterwards at the time it needs.

The buffer choice sets the insertion. Built alone on this placement, the register tree put the top's flops at:

.. list-table::
   :header-rows: 1

   * - Tree buffers, clusters of 30 sinks, 100 um across
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - LVT BUFx12 and BUFx16f, BUFx24 root
     - 324
     - 351
     - 381
   * - SLVT BUFx12 and BUFx16f, BUFx24 root
     - 284
     - 307
     - 334

We kept the SLVT tree (213 clock cells). Hanging the 20 SRAM clock pins on it then slowed it. Pins hung on nets near the trunk put a long wire and 25 fF on a whole branch, which raised the mean by about 100 ps, so a pin now joins the net one level above the leaf of its nearest launching register and moves up at most two levels. The mean still rose by about 55 ps, to 364 ps.

Each partition ``core_clk`` pin is driven from a trunk of its own: one BUFx16f at the ``core_clk`` pin, one BUFx16f under each partition pin, and BUFx2 delay buffers until the pin arrives the partition's own insertion (157 ps in the SS model) ahead of the top's flops. The ``cfg_clk`` tree got 11 delay buffers at its root, which bring the register port to the core tree's insertion for shift mode.

The port clocks got none, against the clock plan. In the first attempt each ``port_clk`` pin was delayed by 130 ps to match the core tree, and the link-layer inputs then missed hold by 204 ps::

    0.0    0.0 v input external delay
   38.8   39.8 v input1796/Y (BUFx4_ASAP7_75t_R)
                  40.1   data arrival time
  130.0  130.0   clock network delay (propagated)
  106.0  244.0   library hold time
                -203.9   slack (VIOLATED)

The registers of ``port_clk0`` to ``port_clk3`` are all inside the partitions, so the link-layer budgets count from the top pin, and every picosecond on the partition's ``port_clk`` pin is a hold miss on the p* inputs. At the top no path joins a port clock to ``core_clk``, so the balance that the clock plan asks for matters only inside the partition.

.. list-table:: Clock arrival at SS after hold repair, placement parasitics
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - top ``core_clk`` flops (4,031)
     - 314 to 469, mean 364
   * - partition ``core_clk`` pins
     - 195 to 220
   * - partition ``core_clk`` flops, pin plus 157 ps inside
     - 351 to 377
   * - partition ``port_clk`` pins
     - 3.8
   * - ``cfg_clk`` flops (89)
     - 362 to 364
   * - SRAM clock pins, lead on their launching registers
     - -95 to 135, mean 16

Skew over the top's flops and the partitions' flops comes to 155 ps, against the 100 ps limit across the hierarchy, and the mean of 364 ps is over the 350 ps allowed for a level. The SRAM leads are far from the planned 50 ps. Both follow from hanging the SRAM pins straight on tree nets, and the next step is a buffer of its own beside each SRAM clock pin, so that its load leaves the tree.

Hold
----

Before repair the worst hold paths at FF ran from the partitions' ``acc_wdata`` outputs into the bank input stages (-115 ps), between bank stages of ``u_acc1`` (-111 ps) and from the link-layer inputs into the partitions (-78 ps on ``p*_ret_valid``, -42 ps on the data bits). The partition's p_* inputs ask about 106 ps of hold after its ``port_clk`` pin at SS. With hold buffers on them, 2,037 hold cells landed in the 5 um strip under the partitions, the hold repair stopped at its buffer limit (RSZ-0060, 2,840 buffers, 9.65% of the cell area) and global routing did not converge. The nets from the p* pins into the partitions are now dont-touch in the hold repair, and those misses are left for the partition to close against its own pin.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Buffers
     - Area (um2)
     - Share of standard-cell area
   * - functional, SS and FF
     - 2,121
     - 216.5
     - 7.39%
   * - scan shift, SS and FF
     - 106
     - 10.8
     - 0.37%

After both repairs setup at SS is +5.4 ps and hold is -77.8 ps, all of it on the p* inputs.

Routing
-------

Global routing ran on M2 to M7 with an adjustment of 0.10. With the stock 0.25 it was still removing overflow after 19 of its 50 extra passes and 15 minutes. With 0.10 and 20 passes the overflow came down to 238, but the global-route parasitics then read -5.8 ns of setup, so we stop after three passes and leave the rest to the detailed router::

    [INFO GRT-0096] Final congestion report:
    Total          9220165        520330            5.64%            21 / 18 / 10873
    worst slack max -62.55
    worst slack min -77.34

Every overflowing edge lies in the centre channel between ``u_port1`` and ``u_port2``, from the xf pins up to the bank row (x = 200 to 250 um, y = 0 to 90 um). That 6 um channel carries the flag bus, the core clock and reset and the partition clock trunk, and the slice with its 452 cells now sits at its mouth. We did not route the placement with the slice left where it was, so how much of the overflow the move caused is not known. repair_design on the global-route parasitics had not finished its first pass after five minutes and was dropped from this stage.

Detailed routing was stopped after two passes. The first pass took eight minutes and left 39,824 markers, the second brought them to 9,990::

    [INFO DRT-0199]   Number of violations = 39824.
    [INFO DRT-0199]   Number of violations = 9990.
    [ERROR DPL-0050] No fillers found for SLVTN.

The stage then stopped in filler placement, because only RVT fillers were listed and the rows also hold LVT and SLVT cells. The routed database was not written, so the best database of this run is the global route (``build/top/14_grt.odb``), and there is no final database, GDS or layout picture yet. ``flow/scripts/drt_top.tcl`` now lists the fillers of all three Vts. That change has not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - placed, slice at the pins
     - +7.8
     - 0
     -
     -
     -
     - 2,640 before the move
   * - clock tree, after repair
     - +5.4
     - 0
     - -77.8
     -
     -
     - 2,930.8
   * - scan-shift hold
     -
     -
     - -77.8 (shift)
     -
     -
     - 2,941.6
   * - global route, three passes
     - -62.6
     - -3,005.8
     - -77.3
     - 10,873
     -
     - 2,941.6
   * - detailed route, two passes
     -
     -
     -
     -
     - 9,990
     - not written

Not checked
-----------

- The whole ``signoff run`` of the top did not run. The routed partition's views and ``build/port/final.gds`` did not exist in time, and the top was not synthesized again against them. Every figure here is the flow's own, so each pending row for the top rests on these estimates.
- The layout comes from the synthesis of commit 8226e19. The slot allocator's later rewrite (no change in behaviour) is in the netlist that ``files.synth`` names, which was synthesized afresh for that reason (14,557 cells against 14,583 placed), so the two do not come from one run.
- No GDS was streamed, and no drc or lvs deck ran. The GDS rule in ``flow/top.mk`` and ``flow/scripts/final_top.tcl`` have not run yet.
- IR drop was not analysed. The bump feed in ``signoff/txe_top.toml`` was written for the real outline, and every feed point lies on an M9 strap of its rail in the power stage's database, but no drop figure exists yet.
- Hold was repaired and judged at SS and FF only, and TT hold, clock-pin slew at TT, port skew and flat timing across the hierarchy were not measured.
- Detailed routing was stopped after two passes, so the layout is not clean.
