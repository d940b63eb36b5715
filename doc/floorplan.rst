Floorplan
=========

``txe_top`` is a long, low block. Its four port partitions (``u_port0`` to ``u_port3``) stand side by side along the south edge, where every port and crossbar bus lands, and each partition has its four accumulator banks in a row directly north of it. The slot and order tables sit at the centre of the north strip beside the slot allocator, the flag sequencer and the register port, whose pins are on the north edge. A strip of rows between the south die edge and the partitions holds the top's port buffers, so a top-level bus pin only has to be buffered on its way up to the partition pin straight above it.

Both levels are built by the same flow: ORFS synthesis, then our own OpenROAD stages (floorplan, taps, power grid, scan swap, global placement, scan stitch, repair, detailed placement, report). The partition then goes on through its clock trees, hold repair, routing, fill and GDS to its hand-off views. The settings that the stages and the floorplan check share are in ``flow/floorplan/txe_port.tcl`` and ``flow/floorplan/txe_top.tcl``.

Partition
---------

The partition is sized from its synthesized area. The first synthesis of ``txe_port`` with LANES = 2 gave 53,891 cells and 6,586 um2, with 8,429 flops, which is more than twice the planned 24,000 cells. The RTL has changed since, between 37,500 and 53,900 cells, and the synthesis that the current floorplan is sized for gave 38,292 cells and 4,845 um2 with 7,129 flops. Every DFFHQNx1 (0.2916 um2) becomes an SDFHx1 (0.3645 um2) in the scan swap, which adds 520 um2, so the core must hold 5,364 um2 of cells. At 58% that is a core of 9,249 um2. At RTL freeze the outline was checked again against the frozen netlist and kept (Design specification, section RTL freeze).

The width is set by the top rather than by the partition. Four partitions and three 6 um channels make up the width of the top, and a 2:1 top at 53% wants partitions of about 106.5 um. We use 106.704 um because it is a whole number of placement sites (1,976 at 0.054 um) and of M5 tracks (2,223 at 0.048 um). With a pitch of 112.704 um (2,348 tracks) every partition origin, and so every partition pin, lands on the top's M5 tracks. The width also holds the 77 um of south pins and the 96.8 um of the bank row. The height then follows from the area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - core
     - 106.704 x 86.94 um (9,277 um2)
     - 322 rows of 0.27 um, 57.8% for 5,364 um2 of cells
   * - die
     - 106.704 x 88.02 um
     - core plus 0.54 um (two rows) at the south and north edges
   * - core margin, east and west
     - 0
     - the rails end on the die edge, next to the 6 um channels of the top

The two-row margin at the south and north edges is there because the first and last rails would otherwise lie half outside the die, and pdngen then drops every via to them (PDN-0195), which leaves the bottom row's VSS rail open.

South edge pin order
--------------------

The port shim's bus map is written once, as ``flow/pins/south_edge.csv``, by ``flow/pins/make_south_edge.py``. Both levels read that table, and ``make pins-check`` fails if the committed table differs from the generator's output. Each row gives the partition pin, the top pin (with ``{i}`` for the port number), the offset from the west edge of the partition, and the layer.

Every bus pin is on M5, 0.024 um wide and 0.192 um long, three tracks (0.144 um) from its neighbour. Bits run from the least significant bit in the west to the most significant bit in the east. The bus groups of each half follow one another at that pitch. The four clock and reset pins stand 8 tracks apart in the middle, 12 tracks from the last dispatch pin and from the first return pin. The dispatch path enters and leaves in the west half, the return path in the east half.

.. list-table:: Partition south edge, offsets from the partition's west edge
   :header-rows: 1

   * - Group
     - Pins
     - Offset (um)
     - Top pins
   * - ``p_disp_valid``, ``p_disp_ready``
     - 2
     - 14.844, 14.988
     - ``p{i}_disp_valid``, ``p{i}_disp_ready``
   * - ``p_disp_data[0]`` to ``[127]``
     - 128
     - 15.132 to 33.420
     - ``p{i}_disp_data``
   * - ``x_disp_valid``, ``x_disp_ready``, ``x_disp_done``
     - 3
     - 33.564 to 33.852
     - ``x{i}_disp_*``
   * - ``x_disp_data[0]`` to ``[127]``
     - 128
     - 33.996 to 52.284
     - ``x{i}_disp_data``
   * - ``port_clk``, ``port_rst_n``, ``core_clk``, ``core_rst_n``
     - 4
     - 52.860, 53.244, 53.628, 54.012
     - ``port_clk{i}``, ``port_rst_n{i}``; the core pair is driven from inside the top
   * - ``x_ret_valid``, ``x_ret_ready``
     - 2
     - 54.588, 54.732
     - ``x{i}_ret_valid``, ``x{i}_ret_ready``
   * - ``x_ret_data[0]`` to ``[127]``
     - 128
     - 54.876 to 73.164
     - ``x{i}_ret_data``
   * - ``p_ret_valid``, ``p_ret_ready``
     - 2
     - 73.308, 73.452
     - ``p{i}_ret_valid``, ``p{i}_ret_ready``
   * - ``p_ret_data[0]`` to ``[127]``
     - 128
     - 73.596 to 91.884
     - ``p{i}_ret_data``

A top pin of quarter *i* is at 112.704 *i* um plus the offset, so it lies exactly under its partition pin. For example ``p2_disp_data[5]`` is at 225.408 + 15.852 = 241.260 um.

The flag bus and the core clock and reset enter under the centre channel, between ``u_port1`` and ``u_port2``. Their offsets in the table count from the channel's middle M5 track (222.396 um): ``xf_valid``, ``xf_ready`` and ``xf_data[0]`` to ``[30]`` from -5.136 to -0.528 um, then ``core_rst_n`` at -0.144 um and ``core_clk`` at 0.240 um, then ``xf_data[31]`` to ``[63]`` from 0.624 to 5.232 um.

North edge of the partition
---------------------------

The accumulator ports face the banks. Bank *k* of a partition uses ``acc_ce[k]``, ``acc_we[k]``, ``acc_addr[8k+7:8k]``, ``acc_wdata[64k+63:64k]`` and ``acc_rdata[64k+63:64k]``, 138 pins. The pins of banks 0 and 1 are grouped, in that order, between 13.30 and 40.03 um, under the channel of the first bank pair. Those of banks 2 and 3 are between 66.65 and 93.38 um. The slot, flag, control, event and scan ports take the middle of the north edge, from 41.04 to 65.64 um, which is the shortest way to the slot allocator and flag sequencer at the centre of the north strip. All of these pins are on M5, two tracks apart at least.

Top level
---------

The top is sized from the partitions and macros that it holds and from its own cells. The top's first synthesis gave 14,180 standard cells (1,770 um2, 4,009 flops), against the planned 18,000, and after the scan swap, taps and repair they took 2,905 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - four partitions, 106.704 x 88.02 um
     - 37,568
   * - 16 fakeram_256x64, 16.72 x 42.00 um
     - 11,236
   * - fakeregfile_128x64 and fakeregfile_64x64
     - 515
   * - top standard cells, taps included
     - 2,905
   * - total
     - 52,224
   * - core at 53%
     - 98,536

The width is four partitions and three 6 um channels, 4 x 106.704 + 3 x 6.0 = 444.816 um, rounded up to whole sites (444.852 um). The core is then 221.67 um high (821 rows), and the die 222.75 um with the same two-row margins as the partition. That is 2.0:1 and 53.0%.

From south to north the core holds:

.. list-table::
   :header-rows: 1

   * - y (um)
     - Contents
   * - 0.54 to 5.40
     - port-buffer strip, 18 rows under the partitions
   * - 5.40 to 93.42
     - partitions, 6.0 um channels between them
   * - 93.42 to 98.40
     - rows for the registers between partition and banks
   * - 98.40 to 140.40
     - bank row
   * - 140.40 to 222.21
     - north strip: tables, slot allocator, flag sequencer, register port

Macro placement
---------------

``flow/scripts/floorplan_top.tcl`` finds every macro by its master and its instance name, computes its position from the data flow and fixes it with ``place_macro``. A partition is found as ``u_port<i>``, a bank as the ``fakeram_256x64`` whose name holds ``u_acc<i>`` and ``bank<k>``, and each table by its master. All macros are LOCKED, and every position is a multiple of 0.048 um, so M4 and M5 pins stay on the tracks.

A fakeram has all of its pins on its west edge (M4). Each partition's banks form two mirrored pairs: banks 0 and 2 are mirrored (MY) so that their pins face east, banks 1 and 3 are R0, and each pair faces a 10 um channel where the top's bank register stages are placed. The pair channels are centred over the two halves of the partition.

.. list-table:: Macros of quarter 0 (add 112.704 *i* um in x for quarter *i*)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_port0``
     - R0
     - 0.000, 5.400
   * - ``u_acc0`` bank 0
     - MY
     - 4.944, 98.400
   * - ``u_acc0`` bank 1
     - R0
     - 31.680, 98.400
   * - ``u_acc0`` bank 2
     - MY
     - 58.320, 98.400
   * - ``u_acc0`` bank 3
     - R0
     - 85.008, 98.400
   * - ``u_slot`` table (fakeregfile_128x64)
     - MY
     - 209.088, 164.160
   * - ``u_flag`` table (fakeregfile_64x64)
     - R0
     - 227.424, 164.160

The pair channels come to 10.016 and 9.968 um once every bank is on the track grid. The two tables face each other across a 9.976 um channel at the die centre.

Keep-outs are the row halos of ``row_halo``: no row lies within 1.08 um east or west, or 0.54 um north or south, of a macro. The rows in the 6 um partition channels and the bank channels are short, and they get an end cap, which is a tap cell, at each end.

The three partition channels also carry a soft placement blockage from the bottom to the top of the partitions. Without it, global placement strung the flag sequencer's output queue (130 flops and 530 other cells) down the centre channel towards the flag slice, and those cells took the tracks that the nets crossing the channel need. A soft blockage only keeps global placement out, so repair and clock buffers can still be legalized into a channel.

Power grid
----------

The partition has M1 and M2 rails and straps up to M6, and its supply pins are its M6 straps. The top adds M7 to M9 over everything and joins the partitions' M6 pins from M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - both
     - M1, M2
     - 0.018
     - 0.54
     - rails on every row edge
   * - txe_port
     - M5
     - 0.12
     - 4.32
     - VDD and VSS 0.072 um apart; at 5.4 um the drop reached 0.57%
   * - top
     - M5
     - 0.12
     - 5.4
     - VDD and VSS 0.072 um apart
   * - both
     - M6
     - 0.288
     - 5.4
     - the partition's supply pins, 16 VDD and 17 VSS straps
   * - top
     - M5 over SRAMs
     - 0.12
     - 2.7
     - macro grid, lands on the SRAMs' M4 pins
   * - top
     - M7
     - 0.544
     - 5.4
     - crosses every partition M6 pin. At 10.8 um the drop on VSS reached 2.59% at the partitions' pins
   * - top
     - M8
     - 1.6
     - 10.8
     - at 21.6 um the drop on VSS reached 2.95% beside the tables
   * - top
     - M9
     - 1.6
     - 50, three straps 6 um apart
     - under each bump column of its rail, the top's supply pins

pdngen's default via arrays above M6 break the cut spacing rules, so the M6 to M7 and M7 to M8 connections use a cut pitch of 0.078 um and M8 to M9 one of 0.114 um. pdngen also makes pin shapes on M1, M2 and M6 where rails and straps meet the die edge. The partition's power stage removes them, so that the abstract has only the full M6 straps as supply pins. Each power stage runs ``check_power_grid`` on VDD and VSS and checks that every supply pin of every instance is on its net.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Pins
   * - txe_port
     - M2 to M6
     - M4 to M6
     - M5 signal pins, M6 supply pins
   * - txe_top
     - M2 to M7 (over banks M5 to M7, over partitions M7)
     - M4 to M7
     - M5 signal pins, M9 supply pins

Placement estimates clock wires on M5 (19 ohm/um), since the platform's average of 51 ohm/um would overstate the tree's delay.

Scan
----

ASAP7's ``scan_replace`` does not work, so ``flow/scripts/scan_swap.tcl`` rebuilds every DFFHQNx1, x2 or x3 as the SDFHx1, x2 or x3 of the same Vt. Synthesis is kept from DFFHQx4 (it has no scan twin) by DONT_USE_CELLS on make's command line, since the platform overwrites the variable. Both cells have QN = !D in capture, so D, CLK and QN carry over, SE goes on ``scan_en`` and SI is left for the stitch. No other register type may remain.

After global placement ``flow/scripts/scan_stitch.tcl`` sorts each clock's flops and cuts the order into that clock's chains. It sorts by x before the band of four rows, so in the partition the chains run up and down at each x rather than along the rows, which lengthens the links. The top has its own stitch that sorts by band first (below). The partition's order is left as it is, since changing it reruns the partition. The chains shift through QN, so every link inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
   * - txe_port
     - 0, 1
     - ``core_clk``
   * - txe_port
     - 2
     - ``port_clk``
   * - txe_top
     - 12, 13, 14
     - ``core_clk``
   * - txe_top
     - 15
     - ``cfg_clk``

A chain never ends on a synchronizer's first stage (a flop named ``stage1``). If the cut would end one there, the last other flop is moved to its end. A flop on a clock with no chain stops the flow.

Partition from placement to GDS
-------------------------------

After placement the partition goes through its own stages to a routed, filled and streamed layout. Each writes its database under ``build/port``, like the stages before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``8_repair``
     - ``repair.tcl``
     - port buffers, boundary registers at their pins, ``repair_design``, setup repair
   * - ``12_cts``
     - ``cts.tcl``
     - both clock trees, with the clock multiplexer's test leg off the net during the build, setup repair
   * - ``13_shift``
     - ``shift_hold.tcl``
     - hold repair in shift mode
   * - ``14_hold``
     - ``hold.tcl``
     - setup and hold repair in func mode, at SS and FF
   * - ``15_grt1``, ``15_grt``
     - ``global_route.tcl``
     - global route, timing and one repair round with its parasitics, run twice
   * - ``16_drt``
     - ``detail_route.tcl``
     - detailed route
   * - ``17_final``
     - ``final.tcl``
     - fill, ``final.odb``, ``final.def``, ``final.v``, extraction and timing
   * - ``18_eco_shift``
     - ``eco_shift.tcl``
     - shift hold between the port and core trees, on the extracted layout
   * - ``18_eco_edit``, ``18_eco``
     - ``eco.tcl``, ``eco_route.tcl``
     - slew and timing ECO on the extracted layout, then a new detailed route
   * - ``18_vt_shift``, ``18_vt``
     - ``eco_vt_shift.tcl``, ``eco_vt.tcl``
     - shift hold by cell, then a Vt ECO on the last setup misses, with no new routing
   * - ``19_final``
     - ``final.tcl``
     - the final stage again, on the ECO's layout

``make port-final`` also streams ``build/port/final.gds`` with KLayout from the final DEF, the kit's cell GDS and the platform's layer map, with the cells kept as instances. ``make port-views`` writes the hand-off views, and ``make port-picture`` the picture in ``doc/images``.

Boundary registers
~~~~~~~~~~~~~~~~~~

Every port other than the clocks and resets is registered inside the partition, and the registered ports keep only 25% of the period inside (222 ps of 888). Timing-driven placement left many of those registers tens of microns from their pins. For example ``u_combine.acc_we[0]`` drove 14.7 fF through its QN, took 133 ps to switch, and missed ``acc_we[0]`` by 40 ps. ``repair.tcl`` therefore finds, by query, each register that drives an output port through buffers and inverters only, and each register whose D is the only load of an input port, and moves it with those buffers right inside its pin. Legalization then spreads them over a few rows. In the partition this takes 872 registers, which is nearly every bus bit on both edges.

Placement repair may size the scan flops. Only synthesis bars ``SDF*``, and from placement on the don't-use list is ``*x1p*``, ``*xp*``, ``SDFL*``, ``ICG*`` and ``DFFHQx4*``, so ``repair_timing`` can take an SDFHx1 up to SDFHx4. The hold stages free the ``HB*xp67`` delay cells, which give the most delay per area.

Clock trees
~~~~~~~~~~~

``clock_tree_synthesis`` builds both trees in one call, from LVT buffers (the flops' own Vt), with BUFx12f at the root and clock wires estimated on M5. The two trees come out about 20 ps apart, because ``port_clk`` has half as many sinks. In shift mode the port tree runs from the ``core_clk`` pin through the clock multiplexer, so that difference, and the multiplexer's two gates, would be skew on every crossing. The shift hold stage (``shift_hold.tcl``) therefore puts delay buffers below the split on the earlier side, one at a time, until the mean arrivals of the two trees' ungated registers agree within 12 ps. Each step takes the buffer size, BUFx2 to BUFx12f, that brings the means nearest.

With the clock gates of release 1.1 the stage builds only the two root nets and the nets behind the whole-entry gates of the staging and return buffers, so a 16-flop FIFO gate drives its flops directly, in place of a leaf buffer. The builder hangs each clock's gates on a tree of their own, so the port clock multiplexer, which now drives two tree roots, is sized up to AO21x2. On each tree the part with fewer registers, gated or ungated, then gets BUFx2 cells at its root until the two parts' mean arrivals agree within 8 ps, and single gates or registers far off the mean are delayed or moved up a level. The trials behind these steps are in ``runs/clock_gating.rst``, and the reasons in the Design specification, section Clock gating.

.. list-table:: Clock trees of run P5 at SS, placement parasitics, after hold repair
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean insertion (ps)
     - Earliest and latest (ps)
     - Spread (ps)
   * - ``core_clk``
     - 4,789
     - 173.1
     - 165.7 to 180.5
     - 14.8
   * - ``port_clk``
     - 2,359
     - 175.8
     - 168.6 to 195.6
     - 27.0

Both are near the planned 170 ps from the partition clock pin, well under 350 ps, and the spread is under the 80 ps skew limit.

Modes and hold
~~~~~~~~~~~~~~

The flow times one mode at a time, at SS and FF together. After the tree, setup is repaired in func. Hold is then repaired in shift first, because the crossings between the two trees are timed only there, and in func last, so that the func hold repair sees func setup and the func setup repair can work around the shift buffers. The func setup repair runs with ``-skip_buffer_removal``, since it would otherwise take out hold buffers. The margin is 5 ps at placement and 3 ps at global route, because hold inside a block reads a few ps worse when it is timed flat at the top.

The SDC takes its port budgets from the mean clock arrival, through a reference register whose latency is nearest the mean. It picks that register when it is read, so every stage after the tree estimates parasitics before it reads the SDC. Read the other way round, the latencies had no wire load and the reference register was 28 ps late at SS, which made the ``acc_rdata`` inputs look fast enough to need a hold buffer of 106 ps.

Hold buffers are the cells named ``hold*``. Their share of the standard-cell area is given in the results below, against the 8% limit.

Routing
~~~~~~~

Signals route on M2 to M6, so nothing lies above the partition's M6 supply pins. Global routing holds back 25% of every layer's capacity. Note that the global route runs before the SDC is read, so the router sees no clocks and routes the clock nets with the signals on M2 to M6. The M4 to M6 clock layers of the table above hold only for the estimates before routing. With global-route parasitics, setup reads much worse than at placement, mostly because short nets now carry their vias and the M2 and M3 resistance. ``global_route.tcl`` repairs setup and hold there in one round, followed by legalization and an incremental route of the nets it moved, and the flow runs it twice, each time in a session of its own, because a second round in the same session stopped with an internal error of the parasitics estimator (run P8). The layer capacitance of the estimate is fitted to the extraction of run P7 (``runs/port_grt_correlation.rst``). The detailed router then runs to at most 64 iterations. ASAP7 has no antenna rules, so there is no antenna repair. Fill is the stock set of FILLER and DECAP cells, which fills every free site.

Timing ECO
~~~~~~~~~~

After the final stage, ``eco.tcl`` repairs the routed partition against its own extraction, and ``eco_route.tcl`` routes it again in a session of its own. The stage extracts the incoming layout itself, so that a rerun never reads the SPEF of its own earlier result, and nets that an edit changes are estimated from placement with the fitted layer RC while every other net keeps its extracted parasitics. Slew is repaired first. Before ``repair_design``, while every net still has its extracted wiring, each net of more than 24 loads that reads over 75% of the slew limit is split into groups of at most 24 loads by location, with a BUFx6f at each group's centre. ``repair_design`` decides from its own length estimate, so a wide net whose routed tree is longer than that estimate keeps its miss, and a net that it buffers has only the placement estimate afterwards: in run P17 it put a buffer ahead of ``x_disp_ready``'s 88 loads, whose new net then read 328 ps of slew at FF and -70.2 ps of setup at SS once routed, against +12.0 ps on the stage's estimate. After ``repair_design`` the stage splits every net that is still over 75% of the slew limit in the same way. Setup is repaired with a 12 ps margin, because run P9 lost 11.2 ps between the ECO's estimate and its routed result, and hold after it. The scan flops keep their cells throughout. Every signal wire is then taken up, because the router could not route only the touched nets over the kept wiring (``runs/port_eco.rst``). Before it, ``eco_shift.tcl`` extracts the routed layout with the shift SDC and puts a delay cell on the first input pin after the launching register of every path between the port tree and the core tree that reads under 10 ps of hold, because the two trees are balanced only on placement parasitics and drift apart once routed (``runs/port_clock_mux_run.rst``).

The last setup misses after the ECO's route are mended without routing. The three Vt flavours of a cell share their layout, so ``eco_vt.tcl`` moves cells on paths under 5 ps of setup slack at SS one flavour faster (RVT to LVT, LVT to SLVT), keeping a swap only where the endpoint gains and hold at FF through the cell's output stays at 10 ps or more, in func on the spot and in shift from the table of hold slack by cell that ``eco_vt_shift.tcl`` writes in a session of its own with the shift SDC. In run P18 the ECO's whole route left ``slot_gnt_tag[1]`` into ``u_grant.input_grant[1]`` at -0.2 ps through two BUFx2 RVT delay cells, with 28.4 ps of hold at FF in func and 25.1 ps in shift.

Hand-off views
~~~~~~~~~~~~~~

The top reads ``build/port/txe_port.lef`` and one Liberty view per corner, ``txe_port_ss.lib``, ``txe_port_tt.lib`` and ``txe_port_ff.lib``. ``views.tcl`` writes each Liberty file in a session of its own, with only that corner's cells and the final SPEF loaded. With several corners in one session, every view gets the slow corner's clock-to-output, which would hide hold misses at the top. Each is written from a copy of the func SDC without ``set_driving_cell``, since ``write_timing_model`` counts an input's driving cell into every arc, the clock pin's into the clock latency too. The LEF comes from ``write_abstract_lef`` in the SS session. The FF view's output arcs are then moved to the early path (Timing constraints, section Partition timing views).


Top from placement to GDS
-------------------------

The top shares the partition's stages up to detailed placement, except for global placement and the scan stitch, and then goes on through stages of its own in ``flow/top.mk``. Each writes its database under ``build/top``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``6_gpl``
     - ``global_place_top.tcl``
     - timing-driven global placement with the flag slice's flops held at the xf pins, then a tie cell for each constant load
   * - ``7_stitch``
     - ``scan_stitch_top.tcl``
     - chains 12 to 15 in a serpentine over bands of 20 rows
   * - ``11_timing``
     - ``timing_top.tcl``
     - setup repair at placement
   * - ``12_cts``
     - ``cts_top.tcl``
     - register tree and its root delay, SRAM and strip branches, partition trunks, cfg delay, setup and hold repair
   * - ``13_shift``
     - ``shift_top.tcl``
     - hold repair in shift mode
   * - ``14_grt``
     - ``grt_top.tcl``
     - global route, setup and hold repair on its parasitics
   * - ``15_drt``
     - ``drt_top.tcl``
     - detailed route, wide-net split and hold repair on the extracted layout, second route, fill
   * - ``16_final``
     - ``final_top.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, extraction and the figures at SS, TT and FF

``make top-final`` also streams ``build/top/final.gds``, with the partition's own GDS from ``build/port/final.gds``, and ``make top-picture`` draws the routing in ``build/top/reports/routed.png``.

Flag slice and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~

The flag slice (``u_flag_slice``) registers the flag bus right at the xf pins, so that ``xf_ready`` and ``xf_data`` see only a port buffer and a flop inside the top. Its flops are placed in bit order in every other row of the port-buffer strip, between 6 um west and 6 um east of the xf pins, and held there while global placement places the rest around them. The chains, the repairs and the clock tree then see them where they stay. In the first trial the slice was moved there after placement, and it took its scan links, its repair buffers and the gates that fed it 140 um north and back through the 6 um centre channel.

The partition's stitch (``scan_stitch.tcl``) sorts by x before the row band, so its chains run up and down the die at each x. At the top that put 172 links across the partition row. ``scan_stitch_top.tcl`` sorts by band first, and its bands are 20 rows (5.4 um) high. On the globally placed top, bands of 5.4 um give 10.6 mm of chain links, against 20.1 mm for bands of 1.08 um and 79.7 mm for the partition's order, and the lowest band is exactly the port-buffer strip.

Clock trees at the top
~~~~~~~~~~~~~~~~~~~~~~

``clock_tree_synthesis`` builds the core tree for the top's registers alone, from SLVT BUFx12 and BUFx16f with a BUFx24 root, in clusters of at most 20 sinks and 60 um. Clusters of 100 um gave the same mean and a latest flop 20 ps later, and leaves of 30 flops along a bank channel broke the 60 ps limit on clock slew at TT (73.6 ps). Every other core_clk sink is taken off the net before the tree is built and gets a branch of its own afterwards. A branch's root joins the tree net whose arrival brings the branch's sinks nearest their target without being late, next to a pin of that net, and delay cells before the root make up the rest. The tree net therefore gains one buffer input and no wire.

The builder inserts no dummy loads (``-dont_use_dummy_load``). Its CKINVDC loads on the faster leaves drew 0.052 mW of the top's own power in run T13, and the top's own skew does not need them.

Right after the build, a sink that stands more than 40 um from the leaf that drives it moves to the nearest leaf, when that one is within 25 um. The builder leaves a few such sinks: in T13 one leaf drove flops from x = 67 to 196 um, and its farthest flop was the top's latest (361.7 ps) and the one clock pin over the 60 ps slew limit at TT. On the same placement 40 sinks moved.

Then a delay cell may go between the ``core_clk`` pin and the tree's root. Each of BUFx2 in SLVT, LVT and RVT and BUFx4 in SLVT and LVT, and no cell, is tried on the placement estimate, and the choice that moves the mean of the top's flops nearest the planned shift is kept (Design specification, section Clock plan). Release 1.0 planned 20 ps and took a BUFx2 SLVT. With the gated partition the plan is 0 ps, so no cell is taken. The branches below take the resulting mean as their target.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Branch
     - Target
   * - 20 SRAM clock pins
     - a BUFx12f for the pins of each channel (nine), a BUFx16f for each third of the die
     - 55 ps ahead of the registers that launch into the SRAM
   * - 115 flops of the port-buffer strip (the flag slice)
     - leaves of up to 28 flops, a buffer at the mouth of the centre channel and a root at its top
     - the mean of the top's flops
   * - four partition ``core_clk`` pins
     - a BUFx16f at the ``core_clk`` pin, a BUFx16f under each partition pin, delay cells
     - the middle of the partition's own clock paths (137.4 to 162.6 ps at SS) on the top's mean
   * - ``cfg_clk`` tree
     - delay cells before its root
     - the mean of the top's core_clk flops, for shift mode
   * - ``port_clk0`` to ``port_clk3``
     - none, the pin drives the partition directly
     - as early as possible, since the link-layer inputs count from the pin

The SRAM pins were first hung one by one on tree nets, each behind a buffer of its own. Those 20 loads on nets near the top of the tree slowed everything below them, and the mean of the top's flops rose by 7 to 27 ps in eight trials, so the pins now hang on three taps only. The delay cells are the SLVT, LVT and RVT BUFx2, which add from about 15 to 50 ps at SS, and each step takes the one that lands nearest the target.

Placement and global-route parasitics estimate clock wires on M5 and read the tree up to 60 ps slower than the extracted layout, which is what counts against the limits. The table gives both.

.. list-table:: core_clk at SS
   :header-rows: 1

   * - Figure
     - Placement estimate, after hold repair
     - Extracted, routed top
     - Limit
   * - top flops, earliest to latest
     - 286.4 to 362.1 ps
     - 261.1 to 332.0 ps
     - 350 ps
   * - top flops, mean
     - 309.0 ps
     - 284.1 ps
     -
   * - flag slice flops, mean
     - 305.1 ps
     - 267.8 ps
     - within 30 ps of the mean
   * - partition pins
     - 155.4 to 166.1 ps
     - 115.1 to 134.6 ps
     -
   * - skew over the top's and the partitions' flops
     - 75.7 ps
     - 79.6 ps
     - 100 ps
   * - SRAM clock lead on their registers
     - 44.4 to 92.7 ps, mean 66.4
     -
     -

Hold and routing
~~~~~~~~~~~~~~~~

Hold is repaired four times, and the p* link-layer nets into the partitions are left do-not-touch throughout. The clock-tree stage repairs func hold at SS and FF with a 5 ps margin, the shift stage repairs shift hold with 5 ps and, on the crossings between clocks, 25 ps more hold uncertainty than the SDC's 8 ps (10 ps more left the register port's ``held_wdata`` into ``op_wdata`` at -11.0 ps at FF in run T13, once the routed core tree had come out about 20 ps slower than its estimate), global route repairs func hold with 10 ps, and the detailed route stage repairs what is still missing on the extracted layout at SS, TT and FF with 8 ps (5 ps left three endpoints at -1.4 ps at FF in T13). Extraction reads long wires much faster than the global-route estimate, which is why the last step is needed. In the first routed build the scan input into ``u_port0`` lost 40 ps that way and missed by 15.1 ps at SS, and a margin of 5 ps at global route left the outer partitions' ``acc_wdata`` missing their bank stages by up to 6 ps at FF. A margin of 25 ps at global route would have put buffers on 3,624 endpoints, against 296 for 10 ps. Before that last hold repair, every signal net that reads over 85% of the slew limit on the extracted layout is split into groups of at most 24 loads, as in the partition's ECO (``wide_nets.tcl``), because in run T9 the 100 loads of one placement buffer read 351 ps at SS and 367 ps at FF against 320 ps on a routed tree longer than ``repair_design`` had estimated. In the last repair only the new and resized cells may move, the wires of their nets are removed, and an incremental global route and a second detailed route take only those nets again. The second route also restores the router's patches, which extraction drops.

Shift is timed only in the shift stage, on placement parasitics, because every later stage reads the func SDC, in which the crossings between clocks carry no hold check. In T7 the shift stage left ``u_regs.u_front.held_wdata[4]`` into ``u_regs.op_wdata[4]`` at +4.6 ps, and the routed layout read -2.0 ps at FF, in sign-off and in the flow's own extraction alike. No later stage had changed a cell of that path. Routed, its data path was 5.0 ps faster than the estimate (the NAND2 output net has 1.84 fF extracted against 3.12 fF estimated), the launch clock 2.7 ps earlier and the capture clock 1.7 ps earlier. Over the cfg_clk and core_clk crossings the loss from the shift stage to the routed layout was up to 9.8 ps (``op_addr[4]``, +18.3 to +8.5 ps). The shift stage therefore repairs every crossing between clocks with 18 ps of hold uncertainty, 10 ps above the SDC's. A rebuild of T7 stages 13 to 16 from its clock-tree database with that change put 96 buffers in the shift stage instead of 77, and its routed layout read +5.0 ps of shift hold at FF in the flow's extraction, +10.2 ps or more on every crossing and +47.3 ps on ``op_wdata[4]``. Func setup at SS read +13.2 ps against +13.5 ps, and hold buffers took 5.55% of the standard-cell area against 5.47%.

Global routing runs on M2 to M7 with the stock 0.25 adjustment and up to 100 congestion passes. Over the partitions only M7 is free and it runs north to south, so every east-west run of the top lies in the strip, the channels or the rows above the partitions. Detailed routing runs to at most 64 iterations. Fill is plain FILLER and FILLERxp5 of each Vt, since decap cells placed after routing can break spacing to the wires.

The stages name every net that they create apart from its driver (``sram_clock_west`` drives ``sram_clock_west_net``). A SPEF names a net's inner nodes as net:index, and where an instance has the net's name the reader takes those nodes for the instance's pins and drops the net's parasitics. The final stage stops if any net shares a name with an instance.

Routed top
~~~~~~~~~~

These figures come from run T6, one run of ``make top-final top-picture`` with the flow of commit 00f5391 on the frozen RTL of commit 28b2342, with the routed partition's views in ``build/port`` whose p_* budgets count from its ``port_clk`` pin. Setup and hold are in func and WNS is in ps. The SRAMs have only a typical view, so every figure that rests on their arcs is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Overflow or markers
     - Cells (taps apart)
     - Cell area (um2)
   * - placed (``10_report``)
     - +32.7
     -
     -
     - 16,886
     - 2,647.5
   * - clock tree and hold repair (``12_cts``)
     - +1.0
     - met
     -
     -
     - 2,792.6
   * - global route, repaired (``14_grt``)
     - +7.0
     - met
     - overflow 0
     -
     -
   * - routed, repaired, filled and extracted (``16_final``)
     - +13.6
     - met at SS, TT and FF
     - 0 markers
     - 18,252
     - 2,858.1

Sign-off's layout and timing checks (placement, grid, parasitics, electrical, slack, corners, ir, clocks, constrained, exceptions, sdc and routing) pass on this database. They read setup slack of +12.7 ps at SS, hold slack of +4.9 ps at FF, and a static drop of 1.69% on VDD and 2.01% on VSS. drc and lvs have not run on it.

.. list-table:: Routed top against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Routed top
   * - setup at SS, TT and FF
     - 0
     - +13.6, +129.4 and +177.0 ps
   * - hold at SS, TT and FF
     - 0
     - met at all three, the link-layer inputs included
   * - hold buffers
     - 10% of the standard-cell area
     - 1,242 cells, 126.8 um2, 4.44%
   * - utilization, cells, SRAMs and partitions over the core
     - 53%
     - 52.9%
   * - SLVT share of the cells
     - 28%
     - 5.3%

Flow and checks
---------------

``flow/flow.mk`` is included by the top Makefile. Its targets are ``port-synth``, ``port-floorplan`` (through the power grid), ``port-gpl`` (through the scan stitch, the part that CI runs), ``port-place``, ``port-abstract``, ``port-cts`` (through hold repair), ``port-route``, ``port-eco`` (the timing ECO on the routed database), ``port-final`` (with the GDS), ``port-views``, ``port-picture``, ``port-check``, and ``top-synth``, ``top-floorplan``, ``top-place`` and ``top-check``. Each stage reads the previous stage's database and writes its own ``.odb`` under ``build/port`` or ``build/top``. A stage's stamp holds a hash of its script, the shared settings, its SDC and the previous stamp, and is rewritten only when that hash changes, so a fresh checkout over an old ``build`` folder reruns nothing. Each run uses 8 threads, and the thread count is part of every stamp.

The top is synthesized and placed with the partition as a black box, from the LEF of ``write_abstract_lef`` and an SS Liberty of ``write_timing_model`` in ``build/port/abstract``, so that CI never waits for the partition to route. That abstract is written from the placed partition and a copy of the SDC without ``set_driving_cell``, because ``write_timing_model`` counts an input's driving cell into every arc. On the clock pin that cell, driving the unbuffered clock net of some 7,000 to 8,000 flops, put 3.4 to 4.5 ns of clock tree path into the first model and failed every partition path at the top by 3.4 ns. Until the partition has a clock tree, its clock nets also get no wire load in that session, so the model carries no insertion delay at all. Timing at the top therefore rests on a placement-stage abstract with an ideal partition clock and on the fakeram models' single view, and is an estimate.

The flow stops with an error on any of these:

- an STA warning while the SDC is read, such as a name that matches nothing (every stage that reads it),
- a supply pin off its net, or ``check_power_grid`` failing (power, scan and repair stages),
- a macro that is not fixed, off the manufacturing grid, outside the core or overlapping another (global and detailed placement),
- an unconstrained endpoint, an unclocked register or a combinational loop, checked once the chains are stitched. The functional SDC false-paths ``scan_en`` on purpose, so the SE pins that trace back to it are counted apart.
- ``check_placement`` failing after legalization.

``scripts/check_floorplan.sh`` holds a placed database and the flow's settings to the floorplan and scan targets: utilization within 3 points below and 6 points above the target, routing layers against the sign-off limits, every south pin at its table position, the north pins in their ranges, partition and bank orientation and position, bank and partition channels, keep-outs, and the scan chains (each from its ``scan_in`` to its ``scan_out``, every scan flop on one chain, no plain flop left). With ``--test`` it spoils one thing at a time in the loaded database or settings (a pin moved to the north edge, a lower target, M9 for signals, a broken chain, and at the top a bank turned the wrong way and a cell in a halo) and passes only if each is caught.

Results
-------

These figures come from the first placed databases, at SS with placement parasitics and ideal clocks. The partition's is the database that run P5 started from, and the top's is run T1. The top's figures rest on the placement-stage partition abstract and on typical-only SRAM views, so they are estimates. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (taps apart)
     - Flops
     - Utilization
     - SLVT
     - core_clk WNS / TNS
     - Other clocks, WNS
   * - txe_port
     - 36,680
     - 36,051
     - 7,148
     - 57.6%
     - 4.7%
     - -47.4 / -3,337 (352 endpoints)
     - port_clk +212.9
   * - txe_top
     - 14,180 and 21 macros
     - 16,369
     - 4,009
     - 52.6%
     - 3.9%
     - -47.7 / -3,800 (161 endpoints)
     - port_clk0 to 3 +268.6 or more, cfg_clk +5,373

In the partition the worst paths run from the ``u_combine`` output registers to the north-edge ``acc_wdata`` pins and from ``u_stage`` to ``slot_req_key``. Those ports keep 25% of the period inside the partition, and placement had not yet pulled the registers to their pins. Inside, ``u_combine.buf_count`` to ``buf_data`` holds the most failing endpoints (127). At the top every failing endpoint starts at ``xf_ready``, which arrives at 445 ps on the south edge and must cross the 140 um from the centre channel to the flag sequencer and the slot allocator in the north strip. No timing repair had run at either level. The fixes that followed are setup repair with the boundary registers at their pins in the partition (run P4) and the flag bus slice at the top (run T2).

Routed partition
~~~~~~~~~~~~~~~~

These figures come from run P5, one run of ``make port-route port-final port-views`` with the flow of commit 44b0ee0 on the RTL of commit 5c8459b. Runs P6 and P7 later replaced this database, and their figures are in the run records. Setup is the worst ``core_clk`` slack at SS and hold the worst at FF, both in func. The routed row is timed on the flow's own extraction of the filled layout. Sign-off's figures are in the run record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
     - Cells
     - Cell area (um2)
     - SLVT
   * - placed (``10_report``)
     - -9.1 / -11.1
     -
     -
     - 36,047
     - 5,329
     - 5.9%
   * - after the tree and hold repair (``14_hold``)
     - +3.6 / 0
     - -3.1
     -
     -
     - 5,644
     -
   * - global route, repaired (``15_grt``)
     - -11.0 / -20.5
     - -8.5
     - overflow 0
     -
     -
     -
   * - routed and filled (``17_final``)
     - -32.6 / -705
     - -5.2
     - DRC 0
     - 38,255
     - 5,649
     - 6.8%

The hold buffers take 62.4 um2, 1.10% of the standard-cell area. Utilization after routing is 60.9%. The worst setup path after routing runs inside the combine, from ``u_combine.add_addr`` to ``u_combine.add_old``, and the hold misses are on the ``acc_rdata`` inputs, whose registers at the north edge get the clock about 24 ps after the reference register at FF.

The floorplan check passes on both placed databases. In test mode every spoil was caught:

.. code-block:: text

   test pin_side: caught, FAIL pins: p0_disp_data[0] is not at x = 15.132 on the south edge
   test utilization: caught, FAIL utilization: 53.0% is outside 33% -3/+6 points
   test layers: caught, FAIL layers: signal routing reaches M9, above M7
   test chain: caught, FAIL chains: chain 14 breaks or forks after u_flag.error_bits\[25\]$_SDFF_PN0_ (0 links)
   test orientation: caught, FAIL macros: u_acc0.g_bank\[0\].u_bank.u_macro is R0, not MY
   test keepout: caught, FAIL keepout: _11567_ lies within the halo of u_acc0.g_bank\[0\].u_bank.u_macro
