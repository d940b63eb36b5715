Integration notes
=================

Dezful-TXE is delivered as one hard block, ``txe_top``, which the switch places once for every four ports. It contains four hardened ``txe_port`` partitions and 18 SRAM macros, so the integrator sees a single macro with its own power grid up to M9. Its ports, flit formats, registers and reset behaviour are fixed in the Interface specification. These notes give what the chip around it must provide, and how the block is placed and timed.

Status
------

Both levels are signed off. The ``make signoff`` of commit 7525259 (runs P14 and T11, ``runs/signoff_run_3.rst``), started on a clean checkout with an empty ``build/``, reads SIGNOFF PASS at ``txe_port`` and at ``txe_top``, and every own script passes, flat timing and the clock figures across the hierarchy included. The views were first built from runs P7 and T6, and the figures in these notes name the run that gave them. The same rules built every view of P14 and T11 in that run.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/txe_port`` and ``build/views/txe_top`` (``VIEWS_DIR`` moves the folder), and ``make signoff`` builds them after the top's sign-off run. The rules are in ``flow/views.mk``. No view is committed. Each file is named after its level, for example ``txe_top_ff.lib`` or ``txe_port_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the flow's stream of the final DEF with the kit's cell layouts. The top's contains the partitions' GDS. The fakeram and fakeregfile cells are empty references, because the PDK has no layout for them.
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, written in the SS session. Signal pins are on M5. The supply pins are the M6 straps in the partition and the M9 straps at the top. Every layer that the level uses is an obstruction over the whole outline, M1 to M6 in the partition and M1 to M9 at the top, so nothing of the chip routes over the block. The kit's threshold-voltage implant layers appear as obstructions too.
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model`` of the functional mode, each written in a session with only that corner's cells loaded, from the final SPEF and the functional SDC without its ``set_driving_cell``. The top's sessions read the partition's view of the same corner and the SRAMs' typical view.
   * - ``LEVEL.v``
     - the final netlist. The partition's contains its tap and fill cells, the top's leaves them out.
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - three copies of one OpenRCX extraction. The platform has one RC rule set with a single model, so the flow cannot extract a different RC corner, and the corners differ only in their cell libraries. The top's SPEF holds its own nets, and the partition's nets are in the partition's SPEF.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the mode's SDC was read on the final database with extracted parasitics and propagated clocks. Port delays name the register nearest the mean clock arrival as ``-reference_pin``. The functional file is written with ``scan_en`` and ``scan_mode`` held at 0, as sign-off reads that mode.
   * - ``LEVEL_func_clocks.txt``, ``LEVEL_shift_clocks.txt``
     - clock insertion from each clock pin at SS, TT and FF, as tabled under Clocks

The SPEF and SDC are read on the same database as the GDS, so their net and pin names match the netlist. The SRAM macros have only a typical timing view, which is used at every corner with a 10% derate on its arcs, so every timing figure of ``txe_top`` that rests on those arcs, its Liberty views included, is an estimate.

These are the files of the ``make views`` run on P7 and T6, in bytes.

.. list-table::
   :header-rows: 1

   * - File
     - ``txe_port``
     - ``txe_top``
   * - ``LEVEL.gds``
     - 61,745,582
     - 202,691,020
   * - ``LEVEL.lef``
     - 183,376
     - 455,144
   * - ``LEVEL_ss.lib``
     - 979,706
     - 1,918,493
   * - ``LEVEL_tt.lib``
     - 978,897
     - 1,917,005
   * - ``LEVEL_ff.lib``
     - 977,186
     - 1,910,890
   * - ``LEVEL.v``
     - 6,263,548
     - 2,461,250
   * - ``LEVEL_ss.spef``
     - 82,304,530
     - 65,220,311
   * - ``LEVEL_tt.spef``
     - 82,304,530
     - 65,220,311
   * - ``LEVEL_ff.spef``
     - 82,304,530
     - 65,220,311
   * - ``LEVEL_func.sdc``
     - 480,905
     - 850,983
   * - ``LEVEL_shift.sdc``
     - 481,725
     - 852,790

Partition abstract
------------------

The top treats each partition as a macro. It places ``txe_port`` from ``txe_port.lef`` and times it from ``txe_port_ss.lib``, ``txe_port_tt.lib`` and ``txe_port_ff.lib``. The abstract blocks M1 to M6 over the whole partition, so the top routes over it on M7 only and joins its M6 supply straps from M7. Up to placement the top uses an abstract written from the placed partition (in ``build/port/abstract``), so that it does not wait for the partition's route. From the clock tree on it reads the routed partition's views.

A timing model holds only the partition's boundary paths. Paths inside a partition are signed off at the partition's own level, and the project's flat timing script times the two levels together (Own sign-off scripts).

The same holds one level up. The Liberty of ``txe_top`` carries every port arc of the block, partition and SRAM arcs included. Its ``max_clock_tree_path`` and ``min_clock_tree_path`` count only the top's own registers and the SRAM clock pins, however. On ``port_clk0`` to ``port_clk3`` they read 0.1 ps, because those clocks reach no register of the top, and the partition's tree lies inside the port arcs. A chip clock tree must therefore be balanced against the insertion table below, not against those attributes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
     - Edge
   * - ``core_clk``
     - 888 ps (1.125 GHz)
     - core PLL, crossbar side
     - south, centre channel
   * - ``port_clk0`` to ``port_clk3``
     - 1.000 ns
     - transmit PLL of port *i*
     - south, quarter *i*
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - management bus
     - north

The clocks are asynchronous to each other and need no phase relation. ``core_clk`` drives the top's registers, the SRAM clock pins and the four partitions' core trees. Each ``port_clk{i}`` pin runs to its partition's pin with no buffer of the top, and ``cfg_clk`` drives only the register port.

The insertion below was measured on top run T6 with partition run P7's views, on T6's extracted SPEF and the top's own SDCs, by ``make views``. It counts from the arrival at the pin, so the SDC's driving ``BUFx4_ASAP7_75t_R`` sets the slew there but its delay is left out. The early figure takes the 0.95 derate and the late one the 1.05 derate of the SDC. A partition's flops are counted as their partition pin plus the clock tree path of the partition's view at that corner.

.. list-table:: Clock insertion on T6, early to late (mean) in ps
   :header-rows: 1

   * - Pin
     - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``
     - top flops (4,030)
     - 207.8 to 310.7 (243.4)
     - 169.0 to 261.4 (200.2)
     - 149.4 to 237.8 (179.0)
   * - ``core_clk``
     - partition flops, through the four ``core_clk`` pins
     - 219.4 to 275.9 (247.3)
     - 173.5 to 214.4 (193.8)
     - 148.3 to 180.5 (164.5)
   * - ``core_clk``
     - SRAM clock pins
     - 152.6 to 206.9 (178.4)
     - 121.8 to 167.5 (145.4)
     - 105.6 to 150.0 (128.3)
   * - ``port_clk0`` to ``port_clk3``
     - flops of its partition
     - 144.4 to 177.5 (161.0)
     - 107.2 to 136.7 (121.9)
     - 86.1 to 114.2 (100.1)
   * - ``cfg_clk``
     - register port flops (89)
     - 259.1 to 303.2 (280.8)
     - 182.2 to 213.5 (197.5)
     - 138.2 to 162.3 (149.9)

The ``shift`` mode gave exactly the same figures, because both modes time the same trees. The SRAM clock pins lead the registers beside them on purpose (Design specification, section Early SRAM clock).

Port budgets
------------

The block's port delays are those of the specification (Timing constraints, section Port budgets at the top). The minimum delay is 0 on every port, so the chip must hold each input until the block's clock has arrived at the reference register below and must not count on any hold margin beyond it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay, in and out (ps)
     - Counted from
     - ``shift`` delay (ps)
   * - ``p{i}_disp_*``, ``p{i}_ret_*``
     - ``port_clk{i}``
     - 350
     - the ``port_clk{i}`` pin, because the top has no register on that clock
     - 2,000
   * - ``x{i}_disp_*``, ``x{i}_ret_*``, ``xf_*``
     - ``core_clk``
     - 445
     - the mean ``core_clk`` arrival at the top's own registers
     - 2,000
   * - ``cfg_*``
     - ``cfg_clk``
     - 4,000
     - the mean ``cfg_clk`` arrival at the register port
     - 2,000
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain *k*
     - 10% of that clock's period
     - as the buses of that clock
     - 2,000
   * - ``scan_en``
     - ``core_clk``
     - none, held at 0
     - the mean ``core_clk`` arrival at the top's own registers
     - 500, input only

On T6 the mean ``core_clk`` arrival at the top's registers is 243.4, 200.2 and 179.0 ps after the pin at SS, TT and FF, and that of ``cfg_clk`` 280.8, 197.5 and 149.9 ps. The link layer therefore sees the partition's whole port tree inside its 350 ps, while the crossbar's 445 ps start about a quarter of a period after the ``core_clk`` edge at the pin. In ``shift``, ``scan_en`` drives the test enables of the partitions' clock gates through the top's buffer tree and then each partition's, and those enables are checked against the gates' clock pins. Its budget is therefore 500 ps, a tenth of the test period, and not the 2,000 ps of the other shift inputs. A tester that cannot change ``scan_en`` within 500 ps of the test clock edge must leave out the next test clock pulse after each change, which gives the path a second period. The reset inputs carry no budget. Each is an asynchronous input with a bound of 888 ps to its synchronizer (below).

Reset
-----

The five resets (``core_rst_n``, ``port_rst_n0`` to ``port_rst_n3`` and ``cfg_rst_n``) are active low and synchronized inside the block. Their minimum low times are in the Interface specification, section Clocks and resets, and every clock of a reset's domain must run for that whole length, because the block's flops have synchronous resets. No order is required. Resets may overlap and be released in any order, with the outcome given in the Interface specification, section Resets together. Until the logic behind a port is out of reset and initialized, that port's ready stays low, so the link layer and the management bus can simply wait on it.

Crossbar requirements
---------------------

The crossbar must return ``x{i}_disp_done`` as the Interface specification, section Crossbar dispatch output, requires. It must discard this engine's partial messages when ``core_rst_n`` is asserted, and it must send no done pulse after the reset for a flit accepted before it. The delay of a done pulse is not bounded by the block but sets its rate. Only 64 messages can be outstanding between grant and flag, so to sustain one flit per port clock on all four ports with 8-flit messages a done pulse must come within about 125 ``core_clk`` cycles of its flit's acceptance. Each port also tracks at most 16 messages between header and last done pulse, so a port keeps its full rate only while done pulses come within about 17 *n* - 2 ``core_clk`` cycles for messages of *n* flits (32 cycles for 2-flit messages, 66 for 4-flit), and 2-flit messages on all four ports need done pulses within about 47 cycles (Design specification, section Throughput).

Flags leave on ``xf_*`` in one global grant order, so a port whose crossbar output stalls holds back the flags of all four ports. To avoid a deadlock, the crossbar and the receivers must accept the data flits of every port without waiting for a flag.

Pin order
---------

Every bus pin is on M5, 0.024 um wide and 0.192 um deep, on the 0.048 um M5 track grid. The south edge holds the port and crossbar buses in the port shim's bus map order, which ``flow/pins/make_south_edge.py`` writes into ``flow/pins/south_edge.csv``. Both levels place their south pins from that table, and ``make pins-check`` compares it with the generator's output. Offsets are pin centres in um.

Within a group the bits run from bit 0 in the west to the top bit in the east, three tracks (0.144 um) apart, and groups are 12 tracks apart. A top pin of quarter *i* lies exactly under its partition pin, at 112.704 *i* um plus the partition offset.

.. list-table:: South edge of quarter *i*, M5
   :header-rows: 1

   * - Group, west to east
     - Partition pins
     - Top pins
     - Offset in the partition
   * - dispatch from the link layer
     - ``p_disp_valid``, ``p_disp_ready``, ``p_disp_data[0:127]``
     - ``p{i}_disp_*``
     - 14.844, 14.988, then 15.132 to 33.420
   * - dispatch to the crossbar
     - ``x_disp_valid``, ``x_disp_ready``, ``x_disp_done``, ``x_disp_data[0:127]``
     - ``x{i}_disp_*``
     - 33.564 to 33.852, then 33.996 to 52.284
   * - clocks and resets, 8 tracks apart
     - ``port_clk``, ``port_rst_n``, ``core_clk``, ``core_rst_n``
     - ``port_clk{i}``, ``port_rst_n{i}``. The core pair is driven from inside the top.
     - 52.860, 53.244, 53.628, 54.012
   * - return to the crossbar
     - ``x_ret_valid``, ``x_ret_ready``, ``x_ret_data[0:127]``
     - ``x{i}_ret_*``
     - 54.588, 54.732, then 54.876 to 73.164
   * - return from the link layer
     - ``p_ret_valid``, ``p_ret_ready``, ``p_ret_data[0:127]``
     - ``p{i}_ret_*``
     - 73.308, 73.452, then 73.596 to 91.884

For example ``p2_disp_data[5]`` is at 225.408 + 15.852 = 241.260 um.

The flag bus and the core clock and reset enter under the centre channel between ``u_port1`` and ``u_port2``, counted from the channel's middle M5 track at 222.396 um.

.. list-table:: South edge, centre channel, M5
   :header-rows: 1

   * - Pins, west to east
     - Offset from 222.396 um
     - At the top
   * - ``xf_valid``, ``xf_ready``, ``xf_data[0:30]``
     - -5.136 to -0.528, 3 tracks apart
     - 217.260 to 221.868
   * - ``core_rst_n``, ``core_clk``
     - -0.144, 0.240
     - 222.252, 222.636
   * - ``xf_data[31:63]``
     - 0.624 to 5.232, 3 tracks apart
     - 223.020 to 227.628

The north edge of ``txe_top`` holds the register port and the scan pins, also on M5. Their pins are spread by ``place_pins`` inside two ranges, so their order is the router's and not the bit order.

.. list-table:: North edge of ``txe_top``, M5, as placed in T6
   :header-rows: 1

   * - Pins
     - Range (um from the west edge)
     - Placed in T6
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_clk``, ``cfg_rst_n`` (81 pins)
     - 195.0 to 219.0
     - 211.260 to 218.940, the buses interleaved, ``cfg_clk`` at 212.508 and ``cfg_rst_n`` at 216.732
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]`` (34 pins)
     - 226.0 to 250.0
     - 226.044 to 249.948, ``scan_mode`` at 248.316 and ``scan_en`` at 248.796

The partition's north edge faces the top's own logic and is not seen by integration (Floorplan, section North edge of the partition).

We read every pin of T6's final database in OpenROAD and compared the 2,160 south pins of the top with the table. All of them match in position, edge and layer, for example ``p0_disp_valid`` at 14.844, ``p2_disp_data[5]`` at 241.260, ``port_clk1`` at 165.564, ``x3_ret_data[127]`` at 411.276, ``core_clk`` at 222.636 and ``xf_data[63]`` at 227.628 um. The north positions above come from the same read. The partition's pins were not read from P7 in this check.

Test clock
----------

In ``shift`` the ``core_clk`` and ``cfg_clk`` pins must carry the same 5 ns test clock, at the same time. The block's shift timing counts from equal pin arrivals, and any skew between the two pins adds to the hold paths of the register port's handshake.

Each partition's port-side tree runs from the partition's ``core_clk`` pin while ``scan_mode`` is high, through a clock multiplexer at its root (Timing constraints, section Shift-mode clock of the port tree). In shift and in capture the FIFO and flush crossings are then paths of one clock, and ``port_clk0`` to ``port_clk3`` drive nothing inside the block. So the four port clocks need not pulse in capture at all, and an ATPG set-up can treat the whole of each partition as one ``core_clk`` domain. ``scan_mode`` must be low in functional operation and must not change while any clock runs.

The multiplexer's functional leg (the gate that passes ``port_clk`` while ``scan_mode`` is low) is never exercised by scan patterns, because every test mode holds ``scan_mode`` high. A stuck-at fault there, or an open on the ``port_clk`` pin net, leaves the port side without a clock in operation and escapes scan test. A capture procedure with ``scan_mode`` low that pulses only ``port_clk``\ *i* would cover it. We have not written one, and the ATPG set-up must either add it or accept those few faults as untested.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_mode``
     - 1
     - 1 in test modes, 0 in functional operation
   * - ``scan_en``
     - 1
     - 1 while shifting. It also opens every clock gate in the partitions, so it must stay high through the whole shift
   * - ``scan_in``, ``scan_out``
     - 16 each
     - one chain per bit, assigned as in the Interface specification, section Scan

Chains 3\ *i* and 3\ *i* + 1 of partition *i* run on ``core_clk``. Chain 3\ *i* + 2 holds the port-side flops, which run on ``core_clk`` too while ``scan_mode`` is high (section Test clock). Chains 12 to 14 run on ``core_clk`` and chain 15 on ``cfg_clk``. No chain mixes clock domains. The chains are stitched after placement, so ``scan_out`` is tied low in the RTL and driven by its chain only in the netlist. Every SDFH flop shifts through its inverted output, so a chain inverts when its length plus the inverters on it is odd.

Power
-----

The block has one supply, VDD (0.7 V at TT, 0.63 V at SS), and ground VSS. Both have their pins on M9. The static IR limit of 3% per rail is split as 0.5% inside a partition and 2.5% in the top's grid from the bumps down. Sign-off feeds the top's grid from this bump pattern, which must be kept by the package or analysed again.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - VDD bumps
     - x = 25 + 50 *m*, y = 25 + 50 *n* um, 36 bumps
   * - VSS bumps
     - x = 50 + 50 *m*, y = 50 + 50 *n* um, 32 bumps
   * - pad
     - 16 um on M9, over three M9 straps of its rail 6 um apart
   * - feed
     - nine points per bump, three on each strap under the pad

The power of the analysis is the sign-off workload's on the final netlist, with 1.5 mW added for every fakeram_256x64 and 1.0 mW for every two-port table, and each partition at the power of its own sign-off run (25.3 mW in run P7). The estimate for the whole block at TT is about 110 mW (Design specification, section Power estimate). Sign-off read a drop of 0.43% on the P7 partition and of 1.69% on VDD and 2.01% on VSS on the T6 top (Floorplan, section Routed top). A coarser bump pitch, or a bump fed at one point, will exceed the top's 2.5% share (Design specification, section Bump pitch).

Timing exceptions
-----------------

The block has no multicycle path and no clock group. Every exception is either the bound of an asynchronous crossing or the scan controls' case. The crossings themselves are listed in Timing constraints, section Crossing list.

.. list-table::
   :header-rows: 1

   * - Exception
     - SDC and mode
     - Reason
   * - ``set_max_delay -ignore_clock_latency 888`` and ``set_false_path -hold`` from ``port_rst_n``
     - ``txe_port``, both modes
     - asynchronous reset, sampled only by its two-flop synchronizer
   * - the same from ``core_rst_n``, ``cfg_rst_n`` and ``port_rst_n0`` to ``port_rst_n3``
     - ``txe_top``, both modes
     - asynchronous resets into their synchronizers, at the top or in the partitions
   * - the same between ``port_clk`` and ``core_clk``, both directions
     - ``txe_port``, ``func``
     - Gray FIFO pointers through synchronizers, FIFO words read under a synchronized pointer, and the flush handshake levels. One core period keeps a pointer's bits within one capture cycle.
   * - the same between ``cfg_clk`` and ``core_clk``, both directions
     - ``txe_top``, ``func``
     - request and acknowledge toggles through synchronizers, held address, data and read data read after the toggle, and the core-up and cfg reset levels
   * - the same between ``port_clk0`` to ``port_clk3`` and ``core_clk``
     - ``scripts/signoff/flat_func.sdc``, flat ``func`` timing of both levels
     - the partitions' own crossings under the top's clock names
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - both levels, ``func`` as sign-off and the hand-off SDC read it
     - holds every scan mux in its functional position
   * - ``set_false_path -from`` ``scan_en`` and ``scan_mode``
     - both levels, ``func`` as the flow reads it
     - both pins are static through each test phase, and the chain links keep hold repair at the functional clocks
   * - ``set_case_analysis 1`` on ``scan_mode`` and on every scan flop's SE pin, ``scan_en`` with its own shift budget (500 ps at the top, 1,000 ps at a partition pin)
     - both levels, ``shift``
     - selects the scan input of every scan flop, and ``core_clk`` at each partition's port clock multiplexer. ``scan_en`` stays a timed input at the clock gates' test enables, which OpenSTA would otherwise treat as closing the gates. A flat analysis of the top in shift must hold the partitions' SE pins too (``scripts/signoff/flat_shift.sdc``).
   * - ``set_disable_timing`` on the loads of ``u_port_clk_mux.test_leg``
     - ``txe_port``, ``func``, and ``scripts/signoff/flat_func.sdc`` for the four partitions
     - cuts the multiplexer's ``core_clk`` leg, which ``scan_mode`` already holds at 0, because OpenSTA's clock network runs through the constant and would put ``core_clk`` on every port-side register

In ``shift`` the crossings have no exception, because one test clock drives every domain and they are timed as ordinary paths with hold. A chip that times the block flat, from its netlist and SPEF, must give these exceptions under its own clock names, the cut of the multiplexers' test legs in ``func`` included. In ``shift`` such a chip must not let ``port_clk0`` to ``port_clk3`` reach the partitions' registers through the multiplexers' unselected legs (``scripts/signoff/flat_shift.sdc`` removes those clocks).
