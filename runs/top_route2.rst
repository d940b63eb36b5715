Top level from placement to GDS, second run
============================================

The first trial (:doc:`top_route`) stopped in detailed routing with a global-route overflow of 10,873 in the centre channel. This run took ``txe_top`` from synthesis to a routed, filled and streamed layout, twice. The first build read the routed partition views that were in ``build/port`` at the start. The partition's views were then replaced by ones whose p_* budgets count from its ``port_clk`` pin, and the final build, with the fixes that the first sign-off run asked for, read those. Both builds have the RTL of commit f084740. The SRAMs have only a typical timing view, so every figure that rests on their arcs is an estimate. Unless a line says otherwise, timing is at SS in func.

Why the channel overflowed
--------------------------

We read the trial's global-route database (``14_grt.odb``) before changing anything. Every overflowing edge lay in the centre channel or over the partitions on either side of it, and most of it was vertical demand on M3 where the partitions leave the top no M3 at all::

    [INFO GRT-0096] Final congestion report:
    M3             2003546        207603           10.36%             1 /  8 / 8301
    Total          9220165        520330            5.64%            21 / 18 / 10873

354 nets had a pin in the port-buffer strip or the centre channel and another north of the partitions, where only the flag bus (66 nets), the clock and the reset were meant to cross. 231 of them were scan links. The shared stitch (``scan_stitch.tcl``) sorts its flops by x before the row band, so its chains run up and down the die at each x instead of along the rows. The trial then moved the flag slice to the xf pins after the stitch and after placement repair, so every slice flop's scan link went back to the north strip, its repair buffers stayed 120 um north of it, and the gates that fed it came south with it and pulled their inputs through the channel. For example::

    _00360_ : u_slot.s1_key[5]/SI (220,184)  <-  u_flag_slice.spare_data[0]/QN (218,1)
    xf_data[27]1323 : output3701/A (221,3)  <-  place1323/Y (223,120)

Once the slice was placed at the pins from the start, global placement strung the flag sequencer's output queue (130 flops and 530 other cells) down the 6 um channel towards it, which again filled the channel with cells and their pins.

Fixes at placement
------------------

We changed only scripts of the top and kept the outline, the partition placement and the 6 um channels:

- ``global_place_top.tcl`` places the slice's flops in bit order in every other row of the strip, 6 um either side of the xf pins, and holds them (FIRM) during timing-driven global placement.
- ``floorplan_top.tcl`` puts a soft placement blockage over each partition channel.
- ``scan_stitch_top.tcl`` sorts by band first, in bands of 20 rows. On the globally placed top the chain links come to 10.6 mm, against 20.1 mm for bands of four rows and 79.7 mm for the shared order.

.. list-table:: Nets between the strip or centre channel and the north of the die
   :header-rows: 1

   * - Database
     - Crossing nets
     - Of them scan links
     - Cells in the centre channel
   * - trial, global route
     - 354
     - 231
     - not counted
   * - slice held at the pins, shared stitch, placed
     - 274
     - 125
     - 532 cells and 130 flops
   * - final build, placed
     - 82
     - 3
     - 17

The final build met setup at placement with +32.7 ps, at 52.7% utilization.

Clock tree
----------

The register tree is still built alone, now in clusters of at most 20 sinks and 60 um. Hanging the SRAM clock pins one by one on tree nets, each behind a buffer beside its pin, raised the mean of the top's flops by 7 to 27 ps in eight trials, because those loads sit on nets near the top of the tree. The SRAM pins, the flag slice's flops and the partition pins now get branches of their own, and each branch joins the tree by one buffer input next to an existing pin of a tree net (``cts_top.tcl``). From the final build::

    FLOW: sram_clock_west on clknet_1_0_0_core_clk, 4 nets tried, sinks -10.9 ps from their target
    FLOW: SRAM branches of 9 channel buffers, lead on the registers min 46.8 mean 65.8 max 88.0 ps
    FLOW: strip branch of 5 leaves, 115 flops at 305.1 ps against 300.6 ps
    FLOW: u_port1_core_clk delayed by 1 cells, sink at 166.7 ps against 156.9 ps
    FLOW: hold buffers 533, 54.4 um2 of 2792.6 um2 standard-cell area (1.95%)

.. list-table:: Clock tree stage, SS, placement parasitics, after hold repair
   :header-rows: 1

   * - Figure
     - Trial
     - Final build
   * - top flops, earliest to latest (mean)
     - 314 to 469 ps (364)
     - 286.4 to 362.1 ps (309.0)
   * - skew over the top's and the partitions' flops
     - 154.6 ps
     - 75.7 ps
   * - SRAM clock lead on their registers (mean)
     - -94.7 to 135.0 ps (16.0)
     - 44.4 to 92.7 ps (66.4)
   * - func hold buffers
     - 2,121 (7.39%)
     - 533 (1.95%)
   * - shift hold buffers
     - 106
     - 78

The placement estimate reads clock wires on M5 and comes out up to 60 ps slower than the extracted layout, which is what the limits are judged on (table below).

Routing
-------

Global routing now runs with the stock 0.25 adjustment and up to 100 passes, and it converged with no overflow in 40 seconds::

    Total          7745034        347610            4.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 240484 um
    FLOW: global route, setup WNS -46.0 ps, hold WNS -10.1 ps, -10.1 ps off the link-layer inputs (counted up to 10)
    FLOW: repair round 1, setup WNS 7.5 ps, hold WNS 10.0 ps, 10.0 ps off the link-layer inputs (counted up to 10)

The detailed router reached 0 markers in its fifth pass (5,207, 523, 271, 1, 0).

In the first build, global route repaired hold with 5 ps of margin, and the extracted layout then missed hold on a few paths::

    H slow -15.7 scan_in[2] -> u_port0/scan_in[2]
    H fast -6.0 u_port3/acc_wdata[144] -> u_acc3.g_bank[2].wdata_q[16]$_DFF_P_/D

Extraction reads long wires and the long clock trunks much faster than the global-route estimate. The scan input into ``u_port0`` had more than 25 ps of hold slack at global route, so it lost at least 40 ps. A margin of 25 ps at global route would have buffered 3,624 endpoints, so global route now keeps 10 ps (296 endpoints), and the detailed route stage extracts the routed layout, repairs hold at SS, TT and FF with 5 ps, moves only the new and resized cells, and routes their nets again. In the final build::

    FLOW: routed, 27 hold misses off the link-layer inputs, worst -8.5 ps
    [INFO RSZ-0032] Inserted 54 hold buffers.
    FLOW: 54 cells added or resized, 108 nets routed again

The second route reached 0 markers in six passes (317, 28, 10, 1, 1, 0), and the whole stage took 20 minutes on six threads.

The first build also read its extracted clock branches wrong. Each new buffer's output net had the buffer's own name, and the SPEF reader took the net's inner nodes for the instance's pins::

    [WARNING STA-1652] /work/main/build/top/final.spef line 1536290, pin sram_clock_channel4:40 not found.

The nets now take a ``_net`` suffix, and the final stage stops if any net shares its name with an instance.

Sign-off of the first build
---------------------------

``signoff run signoff/txe_top.toml --only placement,routing,grid,ir,timing --out build/h14/so1 -j 6`` ran on the first build. The partition's views in ``build/port`` were replaced while it started, so it timed that layout against the new views. It found four faults of the top's own::

    fail slew/func/SS: 10 pins over; worst _22326_/A 0.8829 ns (at most 0.32), _22324_/A 0.8829 ns (at most 0.32)
    fail slew/func/TT: 73.627 ps (at most 60), u_acc1.g_bank[0].wdata_q[55]$_DFF_P_/CLK; 16 of 4119 pins over
    fail drop/VSS: 2.9501 % (at most 2.5), 20.7 mV at u_flag.u_table.u_macro (231.604, 178.08)
    fail hold/func/FF: -0.011152 ns (at least 0), u_port3/acc_wdata[172] to u_acc3.g_bank[2].wdata_q[44]$_DFF_P_/D; 17 of 11845 endpoints miss

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix in the final build
   * - 0.89 ns of slew on ten buffers and on write-data pins of a table
     - one TIELO from synthesis drove every constant-zero load across the north strip
     - ``repair_tie_fanout`` after global placement, one tie for each load (175 ties)
   * - 73.6 ps of clock slew at TT on 16 bank-stage flops
     - leaves of 30 flops stretched along a bank channel
     - leaves of at most 20 flops, which cut the worst slew at SS from 109 to 74 ps on the placement estimate
   * - 2.95% drop on VSS beside the two tables
     - the logic there lies 16 to 22 um from the nearest VSS strap on M9, and M8 carried the current east and west at a pitch of 21.6 um
     - M8 at a pitch of 10.8 um
   * - hold at FF on ``acc_wdata`` of the outer partitions
     - the new partition views, which the layout was not built for
     - the final build reads them, and the routed repair keeps 5 ps instead of 3 ps

The link-layer inputs, which missed hold by 57.2 ps at SS in the flow's own report of the first build, pass against the new views (134 ps of slack at SS on ``p0_ret_data[0]``), since the partition no longer asks hold at its ``port_clk`` pin.

Final build
-----------

.. list-table:: Routed top, the flow's own extraction, func
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold
   * - SS
     - +15.7
     - 0
     - met, link-layer inputs included
   * - TT
     - +127.6
     - 0
     - met
   * - FF
     - +175.2
     - 0
     - met

.. list-table:: Routed top against the targets
   :header-rows: 1

   * - Figure
     - Trial
     - Final build
     - Limit
   * - global-route overflow
     - 10,873
     - 0
     - 0
   * - router markers
     - 9,990 after two passes
     - 0
     - 0
   * - top flops at SS, earliest to latest (mean)
     - 314 to 469 ps (364), placement estimate
     - 263.0 to 344.7 ps (285.1)
     - 350 ps
   * - flag slice flops at SS, mean
     -
     - 293.3 ps
     - within 30 ps of the top's mean
   * - partition pins at SS
     - 195 to 220 ps, placement estimate
     - 114.1 to 133.2 ps
     -
   * - skew over the top's and the partitions' flops, SS and FF
     - 155 ps, placement estimate
     - 93.2 and 66.4 ps
     - 100 ps
   * - hold buffers
     - 7.39% before routing
     - 1,256 cells, 128.2 um2, 4.48%
     - 10%
   * - utilization
     - 52.6%
     - 52.9%
     - 53%
   * - SLVT share
     - 3.9% at placement
     - 5.3%
     - 28%

The latest top flops (``u_regs.range_q[1]`` and ``msg_q[1]`` at 344.7 ps) hang on one leaf whose buffer takes 75 ps, and with the 20-flop leaves the latest flop and the skew sit within 6 ps of their limits. The GDS is 202 MB, with the partition's own GDS and the SRAMs left empty, since the kit has no GDS for them.

What failed or went unchecked
-----------------------------

- The port clocks are not balanced to the core tree. In shift, the partitions' ``port_clk`` flops sit about 180 ps after the root and the core flops about 290 ps, so the skew over all flops in that mode is well over 100 ps.
- The flow's own figures read TT clock latency only as a range (``final_clock_typical.rpt``), and the SRAM leads only from placement parasitics.
- drc and lvs did not run, nor did the sign-off checks outside placement, routing, grid, ir and timing.
