Shift-mode clock of the port tree
=================================

In shift every clock pin of the top carries the 5 ns test clock. A partition's ``core_clk`` pin hangs on the top's core tree, 97 to 133 ps after the top's pin at SS in run T6, while its ``port_clk`` pin is joined to the top's pin by wire, so the ``port_clk`` to ``core_clk`` crossings inside each partition (FIFO pointers into their synchronizers, FIFO words into the read path, the flush levels) miss hold in flat shift timing. On T4 with the P7 partitions flat timing read -82.2 ps at SS and -70.2 ps at TT (``signoff/pending``, rows ``flat_timing`` and ``tt_hold``). The partition meets shift hold on its own, because its SDC starts both clocks at their pins.

We tried three things. This record covers the last two; the first, leaving the restriction to the ATPG setup, was dropped because the statement of work makes these crossings timed hold paths.

Offset in the partition SDC
---------------------------

The partition's shift SDC was given a ``core_clk`` source latency of 150, 115 and 100 ps at SS, TT and FF (the measured offset plus 15 ps), so that the flow's shift hold stage would add delay on the crossings. Timing constraints, section Shift-mode clock offset at the partition pins, has the measurement and the figures. The stage added 2,174 delay cells (3.83% of cell area) on a copy of P7's clock-tree database, and func setup at SS then read -216.4 ps on 1,384 endpoints (``u_disp_fifo.rd_bin[1]`` into ``u_stage.u_stage.storage``), because the cells landed between the FIFO read multiplexers and the staging buffer, on paths that the ``core_clk`` read pointer shares. The only stretch that no ``core_clk`` path shares is the wire from each of the 2,048 FIFO storage flops to its multiplexer. The SDC was left unchanged.

Port tree from the core clock pin in shift
------------------------------------------

The second trial changes the clock, not the data paths. A clock multiplexer behind a wrapper (``txe_clk_mux``) drives the partition's port-side tree from ``port_clk`` in func and from the ``core_clk`` pin when ``scan_mode`` is high. In shift and capture the two trees then start at one pin, the crossings become paths of one clock, and the offset at the top moves both trees together. In func the port tree stays as short as before, so the link-layer hold margin is kept. ``runs/shift_clock_mux.patch`` is the whole change against commit 6002821 (``git diff`` of the trial's checkout): the wrapper and its instance in ``txe_port``, ``scan_mode`` held at 0 in the func SDC with the test leg disabled, the shift SDC without a ``port_clk`` clock and with the link-layer ports timed from ``core_clk``, the clock tree stage with the multiplexer's test input taken off the net during the build, the tree balance moved into the shift stage, and the sign-off configuration without the ``scan_mode`` allowance.

It ran on the partition through hold repair (``14_hold``), at placement parasitics, beside the clean run of commit 6002821 (P8). The shift hold figures come from OpenROAD sessions on each ``14_hold`` database with one corner loaded and the top's offset added to ``core_clk`` as a source latency (150, 115 and 100 ps). The reference column is P7's ``14_hold`` with the committed SDCs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the multiplexer
     - With it
   * - shift hold, port to core, SS
     - -117.3 ps (26 endpoints)
     - +42.5 ps
   * - shift hold, port to core, TT
     - -95.8 ps (289 endpoints)
     - +22.9 ps
   * - shift hold, port to core, FF
     - -91.5 ps (1,155 endpoints)
     - +9.0 ps
   * - shift hold, core to port, FF
     - +129.6 ps
     - +16.7 ps
   * - func link-input hold, FF
     - +17.6 ps
     - +9.9 ps
   * - func setup after hold repair, SS
     - +13.34 ps (P8)
     - +11.93 ps
   * - hold cells after hold repair
     - 1,574, 2.55% (P8)
     - 1,647, 2.68%
   * - func insertion, core and port trees
     - 171.7 and 174.2 ps (P8)
     - 196.8 and 184.3 ps

The port and core benches pass with the change (16 of 16 and 20 of 20), and ``signoff run --early`` on its ``7_stitch`` database passed placement, constraints, exceptions and SDC, with no register clock pin left without a clock in shift and the shift crossings accepted.

Not run: routing, a whole sign-off run, flat timing, the scan shift simulation. The top needs matching changes before it can use it: its shift SDC must time the ``p{i}_*`` ports, ``port_rst_n{i}`` and the port-side scan pins from ``core_clk``, its func SDC and ``scripts/signoff/flat_func.sdc`` must hold ``scan_mode`` and disable the test leg, and ``clock_tree.tcl`` will find the port-tree flops under ``core_clk`` in shift. The design review table needs a row for the change, since it alters the clock architecture. These are the next work on this miss.
