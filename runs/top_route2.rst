Top level from placement to GDS, second run
============================================

The first trial (*Top level from placement to route, first trial*) stopped in detailed routing with a global-route overflow of 10,873 in the centre channel. This run took ``txe_top`` from synthesis to a routed, filled and streamed layout three times. The first build read the routed partition views that were in ``build/port`` at the start. The partition's views were then replaced by ones whose p_* budgets count from its ``port_clk`` pin, and the second and final builds read those, each with the fixes that the sign-off run of the build before asked for. All three have the RTL of commit f084740. The SRAMs have only a typical timing view, so every figure that rests on their arcs is an estimate. Unless a line says otherwise, timing is at SS in func.

Why the channel overflowed
--------------------------

We read the trial's global-route database (``14_grt.odb``) before changing anything. Every overflowing edge lay in the centre channel or over the partitions on either side of it, and most of it was vertical demand on M3 where the partitions leave the top no M3 at all::

    [INFO GRT-0096] Final congestion report:
    M3             2003546        207603           10.36%             1 /  8 / 8301
    Total          9220165        520330            5.64%            21 / 18 / 10873

354 nets had a pin in the port-buffer strip or the centre channel and another north of the partitions, where only the flag bus (66 nets), the clock and the reset were meant to cross. 231 of them were scan links. The partition's stitch (``scan_stitch.tcl``, which the top used too) sorts its flops by x before the row band, so its chains run up and down the die at each x instead of along the rows. The trial then moved the flag slice to the xf pins after the stitch and after placement repair, so every slice flop's scan link went back to the north strip, its repair buffers stayed 120 um north of it, and the gates that fed it came south with it and pulled their inputs through the channel. For example::

    _00360_ : u_slot.s1_key[5]/SI (220,184)  <-  u_flag_slice.spare_data[0]/QN (218,1)
    xf_data[27]1323 : output3701/A (221,3)  <-  place1323/Y (223,120)

Once the slice was placed at the pins from the start, global placement strung the flag sequencer's output queue (130 flops and 530 other cells) down the 6 um channel towards it, which again filled the channel with cells and their pins.

Fixes at placement
------------------

We changed only scripts of the top and kept the outline, the partition placement and the 6 um channels:

- ``global_place_top.tcl`` places the slice's flops in bit order in every other row of the strip, 6 um either side of the xf pins, and holds them (FIRM) during timing-driven global placement.
- ``floorplan_top.tcl`` puts a soft placement blockage over each partition channel.
- ``scan_stitch_top.tcl`` sorts by band first, in bands of 20 rows. On the globally placed top the chain links come to 10.6 mm, against 20.1 mm for bands of four rows and 79.7 mm for the partition's order.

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
   * - slice held at the pins, partition's stitch, placed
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

Global routing now runs with the stock 0.25 adjustment and up to 100 passes. In the final build it converged with no overflow in 36 seconds::

    Total          7626164        347753            4.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 240635 um
    FLOW: global route, setup WNS -46.3 ps, hold WNS -7.8 ps, -7.8 ps off the link-layer inputs (counted up to 10)
    FLOW: repair round 1, setup WNS 7.0 ps, hold WNS 10.0 ps, 10.0 ps off the link-layer inputs (counted up to 10)

The detailed router reached 0 markers in its fifth pass (5,088, 455, 320, 8, 0).

In the first build, global route repaired hold with 5 ps of margin, and the extracted layout then missed hold on a few paths::

    H slow -15.7 scan_in[2] -> u_port0/scan_in[2]
    H fast -6.0 u_port3/acc_wdata[144] -> u_acc3.g_bank[2].wdata_q[16]$_DFF_P_/D

Extraction reads long wires and the long clock trunks much faster than the global-route estimate. The scan input into ``u_port0`` had more than 25 ps of hold slack at global route, so it lost at least 40 ps. A margin of 25 ps at global route would have buffered 3,624 endpoints, so global route now keeps 10 ps (296 endpoints), and the detailed route stage extracts the routed layout, repairs hold at SS, TT and FF with 5 ps, moves only the new and resized cells, and routes their nets again. In the final build::

    FLOW: routed, 28 hold misses off the link-layer inputs, worst -5.7 ps
    FLOW: 53 cells added or resized, 106 nets routed again

The second route reached 0 markers in four passes (304, 30, 12, 0), and the whole stage took about 20 minutes on six threads.

The first build also read its extracted clock branches wrong. Each new buffer's output net had the buffer's own name, and the SPEF reader took the net's inner nodes for the instance's pins::

    [WARNING STA-1652] build/top/final.spef line 1536290, pin sram_clock_channel4:40 not found.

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

Sign-off of the second build
----------------------------

The second build, with the fixes above, passed every check of the same run (``build/h14/so2``) but one. Slack, routing and clocks failed only on pending rows that no longer match anything, and the drop failed on VSS::

    fail drop/VSS: 2.5873 % (at most 2.5), 18.1 mV at u_port2 (278.76, 49.653)

Sign-off now had the partition's own run and counted its 25.3 mW at each partition's supply pins, where the first run had counted nothing (0.0 W for each ``u_port``). The tables' spot had come down from 20.7 to 17.4 mV with the denser M8. The partitions draw their current through the M7 straps that cross their M6 pins, so the final build has M7 at a pitch of 5.4 um instead of 10.8 um, which joins every M6 strap twice as often.

Final build
-----------

.. list-table:: Routed top, the flow's own extraction, func
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold
   * - SS
     - +13.6
     - 0
     - met, link-layer inputs included
   * - TT
     - +129.4
     - 0
     - met
   * - FF
     - +177.0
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
     - 261.1 to 332.0 ps (284.1)
     - 350 ps
   * - flag slice flops at SS, mean
     -
     - 267.8 ps
     - within 30 ps of the top's mean
   * - partition pins at SS
     - 195 to 220 ps, placement estimate
     - 115.1 to 134.6 ps
     -
   * - skew over the top's and the partitions' flops, SS and FF
     - 155 ps, placement estimate
     - 79.6 and 55.3 ps
     - 100 ps
   * - hold buffers
     - 7.39% before routing
     - 1,242 cells, 126.8 um2, 4.44%
     - 10%
   * - utilization
     - 52.6%
     - 52.9%
     - 53%
   * - SLVT share
     - 3.9% at placement
     - 5.3%
     - 28%

The GDS is 203 MB, with the partition's own GDS and the SRAMs left empty, since the kit has no GDS for them.

Sign-off of the final build
---------------------------

The same run on the final build (``build/h14/so3``) passed every check of placement, grid, parasitics, electrical, slack, corners, ir, constrained, clocks, exceptions, sdc and routing. Its verdict is FAIL only because three pending rows written after the first build no longer match anything::

    FAIL  electrical   13 of 14 items passed, 1176 s
            fail pending/slew/*: nothing fails under the pending row txe_top:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 1176 s
    FAIL  ir           2 of 3 items passed, 1328 s
            fail pending/drop/*: nothing fails under the pending row txe_top:ir:drop/*: remove the row
    FAIL  clocks       16 of 17 items passed, 1752 s
            fail pending/slew/*: nothing fails under the pending row txe_top:clocks:slew/*: remove the row
    PASS  routing      6 of 6 items passed, 1789 s

.. list-table:: Sign-off figures of the final build
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +12.7
     - +129.8
     - +177.1
   * - hold slack, func and shift (ps)
     - +21.2
     - +15.8
     - +4.9
   * - static drop, VDD and VSS
     - 1.69% and 2.01%
     -
     -
   * - clock slew at the clock pins
     -
     - 50.8 ps
     -
   * - skew over the top's own registers, port skew
     - 64.7 ps, 15.3 ps
     -
     -
   * - router markers, signal wire
     - 0, 200,075 um
     -
     -

What failed or went unchecked
-----------------------------

- The pending rows ``txe_top:electrical:slew/*``, ``txe_top:ir:drop/*`` and ``txe_top:clocks:slew/*`` no longer match anything and must be removed.
- The port clocks are not balanced to the core tree. In shift, the partitions' ``port_clk`` flops sit about 180 ps after the root and the core flops about 290 ps, so the skew over all flops in that mode is well over 100 ps.
- The flow's own figures read TT clock latency only as a range (``final_clock_typical.rpt``), and the SRAM leads only from placement parasitics.
- drc and lvs did not run, nor did the sign-off checks outside placement, routing, grid, ir and timing, nor the project's own scripts (clock insertion, flat timing, hold-buffer share, TT hold).
