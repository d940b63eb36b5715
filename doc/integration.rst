Integration notes
=================

Dezful-TXE is delivered as one hard block, ``txe_top``, for placement in the switch once per four ports. It contains four hardened ``txe_port`` partitions and 18 SRAM macros, so the integrator sees a single macro with its power grid up to M9. Its ports, flit formats, registers and reset behaviour are fixed in the Interface specification, and what the chip around it must provide is collected here.

Hand-off views
--------------

The views are built by the Makefile from a clean checkout, and none is committed to the repository. ``make top-final`` writes the GDS, netlist, DEF, SDC and SPEF of ``txe_top``, and ``make port-final port-views`` writes those of ``txe_port`` with its LEF and Liberty views, which the top reads. There is no target yet for the LEF and Liberty of ``txe_top``. No view has been built from a signed-off layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``txe_top`` with the four partitions and the macros merged in
   * - LEF
     - abstract of ``txe_top``, with signal pins on the south and north edges and VDD and VSS on M9
   * - Liberty
     - timing model of ``txe_top`` at SS (0.63 V, 100 C), TT and FF, each written in a session with only that corner loaded
   * - netlist
     - final Verilog netlist of ``txe_top`` and of ``txe_port``
   * - SPEF
     - extracted parasitics at the slow corner with maximum RC and the fast corner with minimum RC, one file for each level
   * - SDC
     - constraints for ``func`` and for ``shift``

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

The clocks are asynchronous to each other and need no phase relation. The clock insertion inside the block will be given by the Liberty view of the final layout. Each bus is timed against the clock named for it in the Interface specification, and the integrator's budgets are 350 ps on the port buses, 445 ps on the crossbar buses and the flag bus, and 4 ns on the register port.

Resets
------

The block has five resets (``core_rst_n``, ``port_rst_n0`` to ``port_rst_n3`` and ``cfg_rst_n``), all active low and synchronized inside. Their minimum low times are given in the Interface specification, section Clocks and resets. Every control flop has a synchronous reset, so the clock of a reset's domain must run for the whole minimum length.

No sequencing is required. Resets may be asserted and released in any order and may overlap. The block is ready for traffic once the last reset is released and the table initialization (128 ``core_clk`` cycles after ``core_rst_n`` rises) and any port flush have ended. Until then the affected ``p{i}_disp_ready``, ``p{i}_ret_ready`` and ``cfg_ack`` stay low, so the link layer and the management bus can simply wait on them.

A port reset alone leaves the other three ports running. Its flush lasts until the crossbar has returned the done pulses of all messages of that port that it had started, so a crossbar that withholds done pulses also keeps the port not ready.

Crossbar requirements
---------------------

The crossbar must follow these rules for ``x{i}_disp_done``:

- one pulse for each dispatch data flit, sent only after the flit has been written at its destination
- pulses in the order in which the crossbar accepted the data flits of that port, at most one per cycle
- no pulse for a header flit

The delay of a done pulse is not bounded by the block, but it sets the dispatch rate. Only 64 messages can be outstanding between grant and flag, so to sustain one flit per port clock on all four ports with 8-flit messages, a data flit's done pulse must come within about 125 ``core_clk`` cycles of its acceptance. For 2-flit messages at the allocator's full rate the figure is about 55 cycles. The derivation is in the design specification, section Throughput.

A core reset also resets the crossbar's side of this engine's buses. When ``core_rst_n`` is asserted the crossbar must discard any partial message of this engine on ``x{i}_disp`` and ``x{i}_ret``, and after ``core_rst_n`` is released no ``x{i}_disp_done`` pulse may arrive for a flit accepted before the reset. The block cannot tell such a pulse from a new one, and would count it against a new message. The block ignores ``x{i}_disp_done`` while it is in reset.

The block drives ``xf_valid``, ``x{i}_disp_valid`` and ``x{i}_ret_valid`` low during core reset, and holds its outputs stable while the crossbar's ready is low, for any length of time. Every output of these buses is driven from a flop through a port buffer. A ready input only selects between next values already computed at its flops, and ``xf_ready`` reaches only a two-entry register slice next to its pin, so a flag leaves one cycle after the flag sequencer releases it.

Flag coupling across ports
--------------------------

Flags leave on ``xf_*`` in one global grant order. A port whose crossbar output stalls with a message partly sent therefore holds back the flags of all four ports, and after 64 outstanding messages no port is granted and all four link layers see ready fall. Traffic resumes by itself once the stalled output moves. This coupling is accepted for the decode-phase small-message class. To avoid a deadlock, the crossbar and the receivers must accept the data flits of every port without waiting for a flag.

Port shim pin order
-------------------

All port and crossbar buses land on the south edge, each port's buses in its quarter, abutting the port shim. The pin order of each quarter follows the shim's bus map. It is kept as one table (``flow/pins/south_edge.csv``, written by ``flow/pins/make_south_edge.py``) that both levels read, and the floorplan description lists it. The centre channel carries ``core_clk``, ``core_rst_n`` and ``xf_*``. The register port, ``cfg_clk``, ``cfg_rst_n`` and the scan ports are on the north edge.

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
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - 16 each
     - one chain per bit, assigned as in the Interface specification, section Scan

In ``shift`` all clock pins (``core_clk``, ``port_clk0`` to ``port_clk3`` and ``cfg_clk``) must carry the same 5 ns test clock. The block's shift timing assumes that the test clock reaches these six pins at the same time, because skew between them adds directly to the hold paths between domains. No chain mixes clock domains.

Inside the block the two trees of a partition do not start together. Each partition's ``core_clk`` pin is reached through the top's core tree, about 200 ps after the block pin at SS, while its ``port_clk`` pin sits right behind the block pin, since the link-layer budgets count from that pin and a delayed port clock would cost a hold buffer on every link-layer input at the top. Both trees inside the partition have the same insertion. The paths between ``port_clk`` and ``core_clk`` registers of a partition are the FIFO and flush crossings, which are asynchronous in operation. In a capture cycle they see the root skew, so an ATPG setup must pulse the port clocks and the core clock in separate capture cycles, or mask the crossing registers.

The chains are stitched in the layout after placement, so ``scan_out`` is tied low in the RTL and driven by its chain in the netlist. Every SDFH flop shifts through its inverted output, so a chain inverts when its length plus the inverters on it is odd. On the placed databases the partition chains hold 2,394, 2,395 and 2,359 flops, and the top's own chains 12 to 15 hold 1,343, 1,344, 1,344 and 89. The lengths and inversions of the final layout will be written with its netlist.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and ground VSS, with pins on M9. The static IR budget of 3% per rail is split as 0.5% inside a partition and 2.5% in the top's grid from the bumps down. The sign-off analysis assumes this bump pattern:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - pitch
     - 50 um square grid for each rail
   * - offset
     - VSS grid 25 um from the VDD grid in both directions
   * - pad
     - 16 um on M9, over the M9 straps of its rail
   * - feed
     - source points along the straps under each pad

The estimated power is about 110 mW at TT, of which 26 mW is in the macros (1.5 mW per 256x64 bank and 1.0 mW per two-port table). A package with a coarser bump pitch, or bumps fed at one point each, will exceed the 2.5% top budget, and the grid must then be analysed again. The derivation is in the design specification, section Power plan.

Macro timing
------------

The SRAM macros (fakeram_256x64 and the two-port fakeregfile_128x64 and fakeregfile_64x64) have only a typical timing view, which sign-off uses at all corners with a 10% derate on the macros' arcs. Any timing figure that rests on those arcs, at either level and in the Liberty views of ``txe_top``, is therefore an estimate. The register stage next to each bank keeps the macro paths inside the block, so no macro arc reaches a port of ``txe_top``.

Not yet delivered
-----------------

The RTL and the testbench are complete, and the pin order of the port shim is written. Not yet delivered are the routed and signed-off partition and top, the hand-off views from that layout, and the LEF and Liberty of ``txe_top``. No sign-off run has been made on a final layout, so the figures in these notes are derived or estimated, apart from the bench figures in the design specification.
