txe_port from placement to sign-off
===================================

This run took the port partition from the placed database through timing repair, both clock trees, hold repair in both modes, global and detailed routing, fill and GDS, wrote the hand-off views, and ran ``signoff run signoff/txe_port.toml`` on the result. It ran with 8 threads, on the RTL of commit 5c8459b (36,780 synthesized cells).

Placement
---------

The placed database that we started from missed ``core_clk`` by 47.4 ps at SS, and no timing repair had run. Two groups of paths failed. The first ran from the boundary registers to the north-edge outputs, for example:

.. code-block:: text

   u_combine.acc_we[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   14.7 fF  132.8   132.8
   _43203_/Y (INVx1_ASAP7_75t_R)                                     41.6   174.4
   output3128/Y (BUFx4_ASAP7_75t_R)                                  60.0   234.4
   output external delay                                  -666.0   195.0
   slack (VIOLATED)                                                  -39.8

The register sat far inside the partition, so its QN drove a long wire. The second group was inside the combine's FP32 adder (``u_combine.g_add[0].u_add.al_sticky``, -47.4 ps), which only needed sizing and Vt.

We moved every register that feeds an output port through buffers and inverters only, and every register that is the only load of an input port, right inside its pin before ``repair_design`` (872 registers). We then added ``repair_timing -setup`` and let placement size the scan flops. That brought the partition to +5.1 ps before legalization and -9.1 ps after it (2 endpoints, -11 ps TNS), which is inside the -20 ps that we allowed for this stage, with SLVT at 5.9% of cells.

Clock trees and hold
--------------------

The first tree gave ``core_clk`` 174.0 ps and ``port_clk`` 155.8 ps of mean insertion at SS. One BUFx4 at the ``port_clk`` pin brought the two within 3 ps of each other (173.1 and 175.8 ps after hold repair), and the spread within each clock is 14.8 and 27.0 ps.

The first hold repair ran in func right after the tree, then in shift. The shift repair put HB4xp67 cells (106 ps at SS) on the ``acc_rdata`` inputs, which broke their func setup by 15 ps. The cause was twofold. Shift has no func setup to respect, and every stage read the SDC before it had parasitics, so ``at_mean_arrival`` chose a reference register whose latency was 28 ps above the true mean. We changed the order to func setup, then shift hold, then func setup and hold, with ``-skip_buffer_removal`` on the setup repair, and made every stage estimate parasitics before it reads the SDC. After that the func stage ended at +3.6 ps setup and -3.1 ps hold with 599 hold buffers.

Global route
------------

Global routing on M2 to M6 ran without overflow (52.4% of the capacity used) in both runs. Its parasitics read far worse than placement did:

.. code-block:: text

   worst slack max -129.34
   tns max -30756.02
   place1012/Y (BUFx10_ASAP7_75t_L)   fanout 87   73.3 fF    41.7   873.2
   _63679_/Y (AND3x1_ASAP7_75t_R)                            214.5  1087.7
   u_combine.buf_data[1][77]$_DFFE_PP_/D                   slack -89.4

A net of 87 loads in the combine's word buffer had a wire of 214 ps once routed. In the first run the repair at global route also ended in GRT-0116 (congestion) on its incremental route. We now allow congestion on the incremental route and run a second repair round, which took setup from -129.3 ps to -37.1 ps and then to -11.0 ps (20.5 ps TNS). Hold stayed at -8.5 ps on about 300 ``acc_rdata`` inputs (``u_combine.rdata_q``), because the setup repair had swapped their hold and port buffers to SLVT and hold repair then gave up on them (RSZ-0064). Their registers also get the clock about 24 ps after the reference register at FF.

Detailed route and sign-off
---------------------------

The detailed router took 36 minutes on 8 threads and ended clean after seven optimization iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17993.
   [INFO DRT-0199]   Number of violations = 2988.
   [INFO DRT-0199]   Number of violations = 2455.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 0.

Most of the markers of the first three iterations were end-of-line keep-outs and spacing on M2 and M3, in the dense rows behind the pins. ``check_antennas`` found nothing, as ASAP7 has no antenna rules. On the extracted parasitics of the filled layout the flow's own timing reads:

.. code-block:: text

   FLOW: slow setup WNS -32.6 ps, hold WNS 5.4 ps
   FLOW: fast setup WNS 89.4 ps, hold WNS -5.2 ps
   FLOW: clock core_clk   sinks  4789  insertion mean  171.1 min  162.4 max  180.9 ps  spread  18.4 ps
   FLOW: clock port_clk   sinks  2359  insertion mean  170.4 min  161.9 max  196.9 ps  spread  35.1 ps
   FLOW: cells 38255, cell area 5648.5 um2, utilization 60.9%
   FLOW: Vt share LVT 25.6% RVT 67.5% SLVT 6.8%
   FLOW: hold buffers 611, 62.4 um2, 1.10% of cell area

So setup at SS is 33 ps short after routing, better than the 129 ps that global route first read but worse than its repaired -11 ps, and the ``acc_rdata`` hold at FF is 5 ps short. The hold buffers are 1.10% of the standard-cell area against the 8% limit, SLVT is 6.8% of the cells against 28%, and the two clocks meet at 171 ps with 18 and 35 ps of spread against the 80 ps skew limit.

``signoff run signoff/txe_port.toml`` was then run on ``final.odb``, ``final.gds`` and the synthesized netlist, both modes. Sign-off's slack agrees with the flow's within a fraction of a picosecond:

.. code-block:: text

   fail setup/func/SS: -0.032591 ns (at least 0), u_combine.add_addr[3][2]$_DFF_P_/QN to u_combine.add_old[0][10]$_DFF_P_/D; 68 of 14296 endpoints miss
   fail output_setup/func/SS: -0.018242 ns (at least 0), u_combine.acc_wdata_n[191]$_DFF_P_/QN to acc_wdata[191]; 28 of 582 endpoints miss
   fail hold/func/FF: -0.00527 ns (at least 0), acc_rdata[191] to u_combine.rdata_q[191]$_DFF_P_/D; 119 of 14294 endpoints miss
   fail slew/func/SS: 351 pins over; worst u_out.x_disp_valid$_DFF_P_/SI 0.5278 ns (at most 0.32)
   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": evt_elem[1]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode

The slew misses are ours. The boundary registers are moved to their pins after the scan chains are stitched, so the links into and out of them are long, and no slew repair runs after placement. The next run should move them before the stitch and run ``repair_design`` again at global route. The two structure items are true of the RTL (``evt_elem[1]`` cannot be set with LANES = 1, and nothing in the partition reads ``scan_mode``), and need ``[[allow]]`` entries with those reasons. Every miss stands in ``signoff/pending`` with its figure.

Of the layout checks, placement, grid, routing, lvs, drc (on 36 of 99 windows, with 18,629 markers in the 14 rules that stock blocks break) and power passed, and ``equiv`` proved the final netlist equal to the synthesized one. Static drop on VDD is 0.569% against the partition's 0.5%, worst at a clock leaf by the north edge. ``gatesim`` and ``rtl`` fail on the synthesized netlist just as on the final one (``txe_acc.sv:60``, a bank write without access enable, and 3,818 register next states that differ from the RTL), so those come from the synthesis of this RTL and not from the layout.

The run ended in ``SIGNOFF FAIL txe_port (not signed off): 19 passed; failed: mutants, gatesim, rtl, structure, ir, slack, electrical, record``. Mutants (70% against 85%) and the missing row in ``runs/signoff.csv`` are not layout items. Each failed item now has a row in ``signoff/pending``, written while this run went on, so the run was not repeated to show the open verdict.

Figures
-------

Setup is the worst ``core_clk`` slack at SS and hold the worst at SS or FF, in func. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - placed, before this run
     - -47.4
     - -3,337
     -
     -
     -
     - 5,341
   * - placed, this run
     - -9.1
     - -11.1
     -
     -
     -
     - 5,329
   * - after the tree and hold repair
     - +3.6
     - 0
     - -3.1
     -
     -
     - 5,644
   * - global route, before repair
     - -129.3
     - -30,756
     - -3.8
     - 0
     -
     -
   * - global route, after two rounds
     - -11.0
     - -20.5
     - -8.5
     - 0
     -
     -
   * - routed and filled, extracted
     - -32.6
     -
     - -5.2
     -
     - 0
     - 5,649

Not checked
-----------

The shift-mode hold repair does not see func setup, and func repair does not see shift hold, so each mode's last repair can undo a little of the other's. Both modes were checked only by sign-off at the end. The useful-skew fix for the ``acc_rdata`` hold misses and an ECO round on the routed database were not tried. Clock nets were routed with the signals on M2 to M6, because the router saw no clocks. The picture of the routed partition with the power grid hidden is ``doc/images/txe_port_routed.png``.
