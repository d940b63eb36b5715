Timing constraints
==================

Each level is constrained in two modes, ``func`` and ``shift``, by one SDC file per level and mode in ``flow/sdc``. The same files serve the flow and sign-off. Times are in ps and loads in fF, as the ASAP7 Liberty has them.

The flow reads the functional SDC before the clock tree is built and reads it again after the tree with ``::clock_tree_built`` set. Port delays come from ``at_mean_arrival`` of the sign-off tool (``/opt/signoff/sdc.tcl``). Before the tree that is the plain clock edge. After the tree it adds a reference pin, the register whose clock arrival is nearest the mean of its clock's registers, so every budget below counts from the mean clock arrival at the registers and not from the clock pin. The link-layer buses are the exception, as explained below.

Clocks
------

All clocks are asynchronous to each other in ``func``. In ``shift`` every clock pin carries the 5 ns test clock. We keep one clock per pin with its functional name in both modes, and in ``shift`` all of them have the same waveform and are timed together. The one exception is the partition's ``port_clk``, which has no clock in ``shift`` because the port tree then runs from ``core_clk`` (section Shift-mode clock of the port tree).

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func`` period
     - ``func`` setup uncertainty
     - ``shift`` period
     - ``shift`` setup uncertainty
   * - ``core_clk``
     - both
     - 888
     - 27
     - 5,000
     - 150
   * - ``port_clk``
     - ``txe_port``
     - 1,000
     - 30
     - 5,000
     - 150
   * - ``port_clk0`` to ``port_clk3``
     - ``txe_top``
     - 1,000
     - 30
     - 5,000
     - 150
   * - ``cfg_clk``
     - ``txe_top``
     - 10,000
     - 300
     - 5,000
     - 150

Setup uncertainty is 3% of the period, rounded up to a whole picosecond (26.6 ps becomes 27 ps on ``core_clk``). Hold uncertainty is 8 ps on every clock in both modes. Note that ``cfg_clk`` runs twice as fast in ``shift`` as in ``func``.

Derates
-------

Cells and nets carry a 5% derate, 0.95 early and 1.05 late, in both modes and at both levels. The SRAM macros (fakeram_256x64, fakeregfile_128x64 and fakeregfile_64x64) have only a typical timing view, so their cell arcs get 0.90 early and 1.10 late at the top. Figures that rest on those arcs are estimates.

The partition is timed at the top from its own views, and the top's sign-off configuration expects three of them (``txe_port_ss.lib``, ``txe_port_tt.lib`` and ``txe_port_ff.lib``), each written in a session with only that corner loaded. With a view for each corner the partition gets the ordinary 5% derate. Sign-off takes a view that times the same at the slow or fast corner as at the typical one for a typical-only view, and would then ask for the 10% derate on the partition as well. Note that one SS view used at every corner would also make the top's hold at FF optimistic, so the TT and FF views are needed in any case.

Partition timing views
----------------------

The top times each partition from a Liberty view that ``write_timing_model`` writes from the routed partition, one session for each corner, from the func SDC without ``set_driving_cell``. The tool keeps a single arc from the clock pin to each output, and it takes that arc from the late path, with the high end of every pin's capacitance range (the ASAP7 Liberty gives each input a ``rise_capacitance_range``), and without derates. Views written with the SDC's derates, with both derates at 1.0, with 0.95 early and late, and with ``-analysis_type single`` came out identical. The top then derates the arc once. For setup that is the right figure. For hold at FF it is not, since flat timing takes the early path with the low end of the capacitance ranges.

We compared one bit, ``acc_wdata[18]`` of ``u_port3``, at FF on P7. The partition alone was read with ``final.spef`` and with sign-off's FF parasitics, which are the same extraction (the two files differ only in their date line), so both give the figures below. Arrivals are from the ``core_clk`` pin to the output buffer, falling, with 2.69 fF at the port as the top presents it.

.. list-table::
   :header-rows: 1

   * - Path from the ``core_clk`` pin
     - ps
   * - partition alone, early path, 0.95 derate
     - 145.3
   * - partition alone, early path, no derate
     - 152.9
   * - partition alone, late path, no derate
     - 159.6
   * - partition alone, late path, 1.05 derate
     - 167.6
   * - ``txe_port_ff.lib`` of P7, falling arc at 2.69 fF
     - 162.8
   * - the same arc at the top, after its 0.95 derate
     - 154.6

Flat timing of T5 with the P7 partitions read this path at -6.51 ps, and the top with the P7 view at +2.72 ps. Over all 1,184 paths from a partition output into a bank stage, the view read 6.6 to 11.9 ps more hold slack than the flat netlist. Neither CRPR nor the parasitics play a part. The two clock paths share no buffer below the ``core_clk`` port, and the view's SPEF is the one that sign-off extracts.

``flow/scripts/views.tcl`` therefore moves every clocked output table of the FF view down to the early path. For each table it takes the difference between the table at the SDC's 4 fF and the early arrival at the port without derates, and subtracts it from every entry. On P7 that moved 1,164 tables by 6.8 to 13.1 ps. With the new FF view the same 1,184 paths read -1.3 to +3.7 ps from flat timing (mean +0.8 ps), and ``acc_wdata[18]`` of ``u_port3`` read -5.62 ps against -6.51 ps flat. The rest is mostly the clock slew at the inner partitions' ``core_clk`` pins, which the view has no index for (``u_port1`` and ``u_port2`` read 1.4 ps more on average, ``u_port0`` and ``u_port3`` 0.2 ps). The SS and TT views keep the late arcs. Note that at TT the top therefore still reads its hold on these outputs from the late path.

Drivers and loads
-----------------

Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. At the top that stands for the port shim's buffer at the edge. In a partition it stands for the top's port buffer or register stage next to the pin. The load is one buffer input (0.51 fF for a BUFx4 at SS) and about 20 um of wire at 0.173 fF/um, which the platform gives for signal wires.

Port budgets at the top
-----------------------

The top's functional budgets come from the specification (Design specification, section Targets) and are locked in the sign-off limits. The minimum delay is 0 on every port, so hold is checked with the outside changing right at the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay, in and out
     - ``shift`` delay, in and out
   * - ``p{i}_disp_*``, ``p{i}_ret_*``
     - ``port_clk{i}``
     - 350
     - 2,000
   * - ``x{i}_disp_*``, ``x{i}_ret_*``, ``xf_*``
     - ``core_clk``
     - 445
     - 2,000
   * - ``cfg_*``
     - ``cfg_clk``
     - 4,000
     - 2,000
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain *k*
     - 10% of that clock's period (89, 100 or 1,000)
     - 2,000
   * - ``scan_en``
     - ``core_clk``
     - none, held at 0
     - 500, input only

Chains 3\ *i* and 3\ *i* + 1 run on ``core_clk`` and chain 3\ *i* + 2 on ``port_clk{i}``, in partition *i*. Chains 12 to 14 are on ``core_clk`` and chain 15 on ``cfg_clk``.

Nothing samples the chains in ``func``, so there the scan pins leave 90% of the period inside. The sign-off tool wants a budget above zero on every timed port, which is why they keep 10% rather than nothing. The ``shift`` budgets are our own choice. The tester gets 40% of the 5 ns period on each side, which leaves 1 ns (less 150 ps of uncertainty) for a path from a pin to the first flop of a chain or from the last flop to a pin. At the top those paths are a buffer and some wire, and the partition's share of them is set below. ``scan_en`` is the exception. In ``shift`` it reaches the test enables of the partitions' clock gates, which are checked against the gates' clock pins, through the top's buffer tree and then the partition's, so it keeps only 500 ps outside. The partition gives it 1,000 ps outside its own pin, and its timing views carry the gates' checks as setup and hold arcs from ``scan_en`` to ``core_clk`` and ``port_clk``, so the top's ``shift`` sign-off and the hand-off ``txe_top_shift.sdc`` both time the path.

At the top a port clock reaches no register of the top's own, only its partition. ``at_mean_arrival`` then has no register to average and the ``p{i}`` budgets count from the clock pin. The partition's link-layer budgets therefore count from its ``port_clk`` pin too (``against = "pin"`` in its sign-off configuration), so that the partition's own clock insertion falls inside its budget. An earlier partition counted them from the mean arrival at its registers. Its timing views then asked about 106 ps of hold after the ``port_clk`` pin on every ``p_*`` input, and the top missed hold by 77 ps on each of them with no room to buffer under the partitions. Now the hold buffers for those inputs are placed inside the partition, where the partition's hold repair sees them.

The top's SDC therefore gives the link-layer budgets with ``-clock port_clk{i}`` alone and does not call ``at_mean_arrival`` for them. Both give the same constraint while the partition is a timing view, but flat timing reads the partitions' netlists, and there ``at_mean_arrival`` finds the partition's ``port_clk`` flops and counts the 350 ps from one of them (185.0 ps after the pin at SS in T7 with P9). Flat timing of that build read -4.8 to -5.8 ps at SS on ``p{i}_disp_valid`` into ``u_disp_frame.link_ready``, a path that both levels meet on their own (+171.1 ps in the partition and +213.4 ps at the top). Counted from the pin, flat setup on ``port_clk0`` to ``port_clk3`` reads +46.4 ps at SS, the partition's own FIFO write path, and flat hold is unchanged.

The top's figure on that path is 33.7 ps better than the flat one, because a view's setup and hold arcs are constraints, which the top's 5% derates do not touch. The arc of ``p_disp_valid`` is 361.9 ps in the SS view of P9, and the same path read flat, with the derates, asks 395.6 ps after the ``port_clk`` pin.

Port budgets in the partition
-----------------------------

Every partition port other than the clocks, the resets and the south-edge buses is registered inside the partition and on the top's side, so those paths run flop to flop across the boundary. The partition keeps 25% of the period and the top has 75%, so the partition is constrained with 75% of the period as its input and output delay. On ``core_clk`` that is 666 ps outside and 222 ps inside.

On the south edge the top only buffers the pin. The partition's budget there is the top's budget plus the top's buffer and wire, which leaves the partition the top's inside time less that buffer and wire.

.. list-table::
   :header-rows: 1

   * - Top's buffer and wire at SS
     - ps
   * - BUFx4_ASAP7_75t_R driving 4 fF, slowest edge
     - 46.5
   * - wire RC, 5.4 um strip between the pin and the partition, up to 20 um in all
     - under 1
   * - with the 5% late derate
     - 49.8
   * - budget taken
     - 50

The buffer delay was read from OpenSTA on the SS Liberty, with the buffer driven by a BUFx4 and loaded by 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay, in and out
     - Inside, less uncertainty
     - ``shift`` delay, in and out
   * - ``p_disp_*``, ``p_ret_*``
     - ``port_clk``
     - 400 (350 + 50)
     - 570
     - 3,750
   * - ``x_disp_*``, ``x_ret_*``
     - ``core_clk``
     - 495 (445 + 50)
     - 366
     - 3,750
   * - ``slot_*``, ``flag_*``, ``acc_*``, ``ctl_*``, ``evt_*``
     - ``core_clk``
     - 666 (75%)
     - 195
     - 3,750
   * - ``core_rst_n``
     - ``core_clk``
     - 444 (50%), input
     - 417
     - 3,750
   * - ``scan_in[0:1]``, ``scan_out[0:1]``
     - ``core_clk``
     - 89 (10%)
     - 772
     - 3,750
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``port_clk``
     - 100 (10%)
     - 870
     - 3,750

For example, ``slot_gnt_index`` leaves the grant register of ``u_slot`` and is captured by an input register in the partition. The top has 666 ps for clock-to-output and the wire from the centre strip, and the partition has 888 - 666 - 27 = 195 ps for its input buffer and the register's setup. Outputs are the tighter side. An SDFHx1 has only QN, so an output register drives its pin through an inverter and the port buffer. At SS that is 104 to 135 ps to QN, about 30 ps for the inverter and 46 ps for the buffer, close to 195 ps before any wire. In the first placed partition (ideal clocks) the worst of these outputs (``flag_done_tag``, ``acc_wdata``) missed by 52 to 56 ps. The output registers must therefore be placed at their pins, or use a stronger flop.

``core_rst_n`` is not registered again in the partition, because the top and the partitions must leave reset on the same edge (Design specification, section Resets). The top drives each partition's pin from a distribution register of its own, and the partition spreads the level over its reset tree to every control flop. Both sides have a fan-out to drive, so each gets half the period.

The scan pins are registered too, but a chain can start or end on a flop anywhere in the partition. In the first placed partition (ideal clocks, estimated wires) the last flop of chain 2 was 256 ps from its pin, over the 220 ps that the 75% rule leaves. Nothing samples the chains in ``func``, so the scan pins take the same 10% as at the top there.

In ``shift`` the partition applies its 75% rule to the 5 ns test period on every port. That is stricter than the top's 2,000 ps plus the 50 ps of buffer and wire, and even the 256 ps chain end above needs far less than the 1,100 ps that it leaves.

Asynchronous inputs and crossings
---------------------------------

The raw resets are asynchronous inputs. Each is sampled only by a two-flop ``txe_reset_sync`` in its own domain: ``core_rst_n`` and ``cfg_rst_n`` at the top, ``port_rst_n`` in each partition (``port_rst_n0`` to ``port_rst_n3`` at the top run straight to the partitions). A reset input gets a zero input delay on the clock that synchronizes it, so the timer has a clocked start point, and then a bound in place of a budget. Resets keep the same bound in ``shift``, where they are still asynchronous.

In ``func`` every path between two clocks is a crossing, and every crossing ends on a ``txe_sync`` or on a word whose read is qualified by a synchronized signal. So the exceptions are given from clock to clock, with a maximum delay and no hold check, and never as clock groups or full false paths. In ``shift`` there are no crossing exceptions. The crossings run on one test clock there and are timed as ordinary paths, hold included. Inside a partition the port tree then runs from the ``core_clk`` pin (section Shift-mode clock of the port tree below), and at the top the cfg tree is built to the core tree's insertion (Design specification, section Port and register clocks). A trial tree from the stock ``clock_tree_synthesis`` on the first placed partition shows why the trees must agree. It reached the port-side flops at 145 to 185 ps and the core-side flops at 200 to 244 ps (SS), and in ``shift`` at FF the dispatch FIFO's Gray write pointer then missed hold into its synchronizer by 18 ps.

Every bound is 888 ps with ``-ignore_clock_latency``, one period of ``core_clk``, the faster clock of every crossing. A Gray pointer changes one bit per edge of its own clock, and with every bit's path under one period of either clock the receiver never sees two bits in change at once. A held word (a FIFO entry, or the register port's held address and data) is read at least two edges after it was written, when its qualifying pointer or toggle has passed the synchronizer, so one period is more than enough for it to settle.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_max_delay 888`` and ``set_false_path -hold`` from ``port_rst_n``
     - ``txe_port``, both modes
     - asynchronous reset into its synchronizer
   * - the same from ``core_rst_n``, ``cfg_rst_n`` and ``port_rst_n0`` to ``port_rst_n3``
     - ``txe_top``, both modes
     - asynchronous resets into their synchronizers, at the top or in the partitions
   * - ``set_max_delay 888`` and ``set_false_path -hold`` between ``port_clk`` and ``core_clk``, both directions
     - ``txe_port``, ``func``
     - FIFO pointers and words, and the open, run and reset levels of the flush handshake
   * - the same between ``cfg_clk`` and ``core_clk``, both directions
     - ``txe_top``, ``func``
     - register request and acknowledge toggles, held request and read data, and the core-up and cfg reset levels
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - both levels, ``func`` in sign-off
     - holds the scan muxes in their functional position
   * - ``set_false_path`` from ``scan_en`` and ``scan_mode``
     - both levels, ``func`` in the flow
     - both pins are static through each test phase
   * - ``set_case_analysis 1`` on ``scan_mode`` and on the SE pin of every scan flop
     - both levels, ``shift``, and ``scripts/signoff/flat_shift.sdc`` for the partitions' flops in flat timing of the top
     - selects the scan input of every scan flop and ``core_clk`` at the port tree's multiplexer. ``scan_en`` itself stays a timed input, with 1,000 ps outside at a partition pin and 500 ps at the top pin, because OpenSTA passes no clock edge through a clock gate whose test enable is held high, and the gated entries would go unclocked

The scan controls are handled differently in the flow and in sign-off. In sign-off the functional mode sets ``SCAN_HELD`` (a variable of the mode in the sign-off configuration), which holds both pins at 0, so that the crossing search sees every synchronizer with its scan mux held. The flow leaves them free instead, so that the chain links are timed at the functional clocks and get hold repair there. Note that a scan flop's D pin keeps its setup and hold checks with ``scan_en`` at 1 (the Liberty has an unconditioned arc besides the conditioned ones), so ``shift`` still times the functional crossing paths. In the partition's ``shift`` SDC the clock gates' test enables see ``scan_en`` as a timed input, and their checks against their clock pins are met by the scan enable's buffer tree with hundreds of picoseconds to spare.

Crossing list
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Signals
     - Scheme
   * - ``txe_port``
     - ``port_clk``
     - ``core_clk``
     - dispatch and return FIFO write pointers (Gray)
     - two-flop synchronizer
   * - ``txe_port``
     - ``port_clk``
     - ``core_clk``
     - dispatch and return FIFO entries
     - qualified by the synchronized write pointer
   * - ``txe_port``
     - ``core_clk``
     - ``port_clk``
     - dispatch and return FIFO read pointers (Gray)
     - two-flop synchronizer
   * - ``txe_port``
     - ``port_clk``
     - ``core_clk``
     - port side live level (the port reset and flush request)
     - two-flop synchronizer
   * - ``txe_port``
     - ``core_clk``
     - ``port_clk``
     - core open and run levels (flush end and core reset)
     - two-flop synchronizer
   * - ``txe_port``
     - ``port_rst_n``
     - ``port_clk``
     - raw port reset
     - reset synchronizer
   * - ``txe_top``
     - ``cfg_clk``
     - ``core_clk``
     - request toggle, and the synchronized cfg reset level
     - two-flop synchronizer
   * - ``txe_top``
     - ``cfg_clk``
     - ``core_clk``
     - held write flag, address and write data
     - qualified by the synchronized request toggle
   * - ``txe_top``
     - ``core_clk``
     - ``cfg_clk``
     - acknowledge toggle and core-up level
     - two-flop synchronizer
   * - ``txe_top``
     - ``core_clk``
     - ``cfg_clk``
     - read data
     - qualified by the synchronized acknowledge toggle
   * - ``txe_top``
     - ``core_rst_n``, ``cfg_rst_n``
     - ``core_clk``, ``cfg_clk``
     - raw resets
     - reset synchronizer
   * - ``txe_top``
     - ``port_rst_n0`` to ``port_rst_n3``
     - partition *i*
     - raw port resets, synchronized in the partition
     - checked at the partition's level

The sign-off configurations list the same crossings under their register names.

Shift-mode clock of the port tree
---------------------------------

In ``shift`` the test clock enters the top at every clock pin. Each partition's ``core_clk`` pin hangs on the top's core tree, 97 to 133 ps after the top's pin at SS (run T6), while its ``port_clk`` pin is joined to the top's pin by wire alone. If the port-side tree started at ``port_clk`` in ``shift`` too, the ``port_clk`` to ``core_clk`` crossings inside the partition (FIFO pointers and words, flush levels) would see that offset as skew, and flat timing of T4 missed hold on them by 82.2 ps at SS and 70.2 ps at TT.

So each partition has a clock multiplexer at the root of its port-side tree (``txe_clk_mux``, instance ``u_port_clk_mux``). It passes ``port_clk`` when ``scan_mode`` is low and the partition's ``core_clk`` pin when it is high. In ``shift`` and in capture both trees then start at one pin, the crossings become paths of one clock, and the top's offset moves both trees together. In ``func`` the port tree is longer only by the multiplexer's two gates (184.3 against 174.2 ps on the trial in runs/shift_clock_mux.rst), so the link-layer inputs keep most of their hold margin (+9.9 against +17.6 ps at FF on that trial). The constraints follow from that:

- The partition's func SDC holds ``scan_mode`` at 0 and disables the multiplexer's ``core_clk`` leg (net ``u_port_clk_mux.test_leg``), since OpenSTA's clock network runs through the constant and would otherwise put ``core_clk`` on every port-side register. Flat timing does the same for the four partitions (``scripts/signoff/flat_func.sdc``).
- The partition's shift SDC has no ``port_clk`` clock. The link-layer buses, chain 2 and ``port_rst_n`` count from the mean ``core_clk`` arrival, like every other port.
- The top's shift SDC times ``p``\ *i*\ ``_*``, chains 3\ *i* + 2 and ``port_rst_n``\ *i* from the mean ``core_clk`` arrival. It still defines ``port_clk0`` to ``port_clk3``, because the partition's timing view is written in ``func`` and takes its ``port_clk`` pin for the clock of the link-layer pins. Flat timing reads the partitions' netlists, where those clocks reach only the multiplexers' unselected inputs, so it removes them (``scripts/signoff/flat_shift.sdc``).

The clock tree stage takes the multiplexer's ``core_clk`` input off the net while the trees are built, because the tree builder would otherwise treat it as a sink and delay it to the registers' insertion. The shift hold stage then balances the two register groups of the shift tree, one delay buffer at a time on the earlier side, until their mean arrivals agree within 12 ps.

Two other fixes were tried first, and runs/shift_clock_mux.rst has the figures. Leaving the crossings to the ATPG set-up was dropped, because these are timed hold paths. Giving ``core_clk`` a source latency for the offset in the partition's shift SDC made the flow's shift hold stage add 2,174 delay cells on a copy of P7, most of them in the FIFO read multiplexers that the ``core_clk`` read-pointer paths share, and func setup at SS fell to -216.4 ps. The multiplexer, on a copy of P8 through hold repair, met the crossings at SS, TT and FF (+42.5, +22.9 and +9.0 ps) for 73 more hold cells and 1.4 ps of func setup.

Power feed in sign-off
----------------------

The top's IR analysis is fed from the bump grid of the specification (Design specification, section Bump pitch). For the present outline of 444.852 x 222.750 um, the VDD bumps sit at x = 25 + 50 *m* and y = 25 + 50 *n*, and the VSS bumps at x = 50 + 50 *m* and y = 50 + 50 *n*. Each bump has a 16 um pad and is fed at nine points, three on each of the three M9 straps of its rail under the pad, 6 um apart. The M9 straps of each rail must therefore run on those columns, and the list must be written again when the outline changes.

Checks run so far
-----------------

Both sign-off configurations pass ``signoff validate`` and the lock and design checks. The early run (``signoff run --early``), which judges sdc, constrained and exceptions in both modes at SS, TT and FF, gave these verdicts.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - sdc
     - constrained
     - exceptions
     - Verdict
   * - ``txe_port``
     - the flow's synthesized netlist
     - 23 of 23
     - 19 of 19
     - 3 of 3
     - PARTIAL
   * - ``txe_port``
     - the flow's placed and stitched database
     - 23 of 23
     - 19 of 19
     - 3 of 3
     - PARTIAL
   * - ``txe_top``
     - the flow's synthesized netlist, with the partition's SS view from the flow and TT and FF views written from the same placed partition
     - 27 of 27
     - 19 of 19
     - 3 of 3
     - PARTIAL

The crossing check passed on the partition's placed database (10,572 crossings, none unlisted) and on the top's synthesized netlist (89 crossings, none unlisted). The register names in the crossing entries are those of the flow's netlists, and they must be checked again when synthesis settings change. Slack, clock, electrical and IR checks need the routed layout. They ran later on the routed partition (runs P5 to P7) and the routed top (runs T4 to T6), and their results are in the run records.
