Own sign-off scripts
====================

The ``signoff`` command judges each level on its own. A few things it does not look at are covered by our own scripts in ``scripts/signoff/``: a scan shift simulation through every chain, a four-state simulation of the RTL after reset, flat timing across the hierarchy, and the targets of the specification that the command does not measure. ``make own-signoff`` runs all of them (the make fragment is ``scripts/signoff/signoff.mk``). Every step runs on the design as ``own-STEP`` and on a spoiled input that it must reject as ``own-test-STEP``, and it exits non-zero on any miss. The two are separate make targets, so under ``make -k`` a failing step still leaves every other step and test to run. A missing file, an unread report or a count that cannot be parsed is a failure, never a pass.

Inputs
------

By default the scripts read the final databases and the netlists, parasitics and reports that ``signoff`` writes for each level. Each default can be replaced from the environment, which is how the placed databases were checked below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``PORT_ODB``, ``TOP_ODB``
     - ``build/port/final.odb``, ``build/top/final.odb``
     - scan shift, utilization, hold report, SLVT
   * - ``PORT_NETLIST``, ``TOP_NETLIST``
     - ``build/signoff/txe_port/layout/final.v``, same for ``txe_top``
     - flat timing, clock tree, hold report
   * - ``PORT_SPEF``, ``TOP_SPEF``
     - ``build/signoff/txe_port/parasitics/CORNER.spef``, same for ``txe_top``
     - flat timing, clock tree, hold report (``CORNER`` is SS, TT or FF)
   * - ``PORT_REPORT``, ``TOP_REPORT``
     - ``build/signoff/txe_port/report.json``, same for ``txe_top``
     - IR drop across the levels
   * - ``SIGNOFF_SCAN_ODB``
     - ``5_scan.odb`` beside ``SIGNOFF_ODB``
     - utilization
   * - ``OWN_SIGNOFF_OUT``
     - ``build/own-signoff``
     - every step
   * - ``SIGNOFF_TREE``
     - 1
     - set to 0 only for a database without a clock tree, so that the SDC keeps the clocks ideal

``scripts/signoff/export.tcl`` writes a netlist and a placement-estimated SPEF from a database that is not routed yet. We use it only for trial runs, because placement parasitics are no sign-off figure.

Scan shift simulation
---------------------

``chains.tcl`` traces each chain in the database from ``scan_in[i]`` to ``scan_out[i]``, through repair buffers and inverters, and counts its flops and its inversions. SDFH has only QN, so every flop inverts, and a chain inverts when its length plus the number of inverters on it is odd. Every scan flop of the level must be on exactly one chain. At the top, chains 0 to 11 run through the partition copies, and the trace adds the length and inversion of the partition chain from the partition's own table. The same script then writes the netlist, without taps and fill.

The bench (``tests/scan/``) drives the 5 ns test clock on every clock pin, holds ``scan_en`` and ``scan_mode`` high, and shifts a random pattern of the longest chain's length plus 256 bits into every chain. Just before each rising edge it compares each ``scan_out`` bit with the ``scan_in`` bit one chain length earlier, inverted where the table says so. A single mismatch fails the chain. It runs in Verilator on the layout netlist, with cell models that Yosys writes from the kit's TT Liberty. At the top, each partition copy is simulated from the partition's own netlist, and the SRAMs from our models in ``rtl/macros/``. A top build takes about 7 minutes and a partition build about 2. Yosys writes no model of the clock gate cell, so the bench takes ours (``tests/models/``), a latch that is open while the clock is low, ORing the enable and the test enable, and an AND with the clock. The same model serves the four-state simulation.

Four-state simulation
---------------------

The benches in ``tests/xcheck/`` run the RTL of each level in Icarus (``iverilog -g2012``). The top's bench holds every reset low for its minimum length from the specification (10 cycles of ``core_clk``, 8 of each port clock and 4 of ``cfg_clk``), and the partition's bench holds its two resets for 8 cycles of their clocks, with the inputs idle and the crossbar and flag bus ready. From the release of the last reset, the control outputs are sampled on every falling edge of ``core_clk`` for 400 cycles in the partition and 600 at the top, which covers the 128-cycle slot table initialization. An X or Z on any of them fails. The control outputs are the ready and valid bits of every bus, ``acc_ce``, ``acc_we``, the event strobes and ``scan_out`` in the partition, and at the top also ``xf_valid`` and ``cfg_ack``. The top bench also makes one register read, which must be acknowledged.

Icarus 13 reads the RTL once three constructs that it does not support were written in another form (a declaration used before it appeared, whole-element copies of unpacked arrays, and an enum chosen by a conditional operator). On the RTL of commit 5c8459b both benches pass, and the top's register read is acknowledged with data 32'h00000003.

Flat timing
-----------

``flat_timing.tcl`` runs in ``sta``, one session for each mode and corner. It reads both netlists, links ``txe_top``, reads the top's SPEF and the partition's SPEF once for each copy with ``-path u_port0`` to ``u_port3``, and then the top's SDC of that mode. In func it also reads ``scripts/signoff/flat_func.sdc``, which repeats the partition's crossing exceptions under the top's clock names (``port_clk0`` to ``port_clk3``), because the partition SDC is not read in a flat run. The top's SDC sets the crossbar budgets from the top flop nearest the mean clock arrival of the top's flops (``at_mean_arrival``), which skips hardened blocks, and the port-clock scan and reset budgets from the pin. Flat, the partitions' flops would join those means, and in run T9 the crossbar budgets moved about 30 ps later and read -3.5 ps on ``xf_ready``. The flat session therefore reads a copy of the top's SDC in which the budgets name the same references as with the partitions as views: the top flop nearest the top flops' mean for ``core_clk``, found before the SDC is read, and the pin for each port clock. The step fails if the SDC no longer contains those calls. Every loaded net must carry parasitics. The setup and hold slack of every clock group must be 0 or more, and a group without a path fails.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
   * - ``utilization.tcl``
     - floorplan utilization: cells of the scan-swapped netlist (the ``5_scan`` database, taps, fill and decap left out) plus SRAMs and partition footprints, over the core area
     - 58% in the partition, 53% at the top, with 0.5 points of tolerance
   * - ``utilization.tcl``
     - gap between neighbouring partitions along the south edge
     - above 0 and at most 12 um
   * - ``clock_tree.tcl``
     - per clock: root to the partition pins, the top's flops and the SRAM clock pins, and partition pin to its flops
     - 350 ps per level
   * - ``clock_tree.tcl``
     - per clock: root to any partition flop
     - 595 ps
   * - ``clock_tree.tcl``
     - per clock: spread of flop arrivals within each partition copy
     - 80 ps
   * - ``clock_tree.tcl``
     - per clock: spread of flop arrivals over the top and all partitions
     - 100 ps
   * - ``slvt.tcl``
     - SLVT cells over all standard cells without taps and fill
     - 28% at most per level
   * - ``hold_buffers.tcl``, ``tt_hold.tcl`` (hold report)
     - hold-buffer cells and area over the standard-cell area without taps and fill, then the worst TT hold slack in func and shift with the ten worst paths of each
     - under 8% in the partition and 10% at the top, slack 0 or more
   * - ``ir_levels.py``
     - static IR drop of each rail, the partition's and the top's figure added
     - 3% per rail

Utilization is judged on the netlist that set the outline (Design specification, section Utilization measure). The routed figure, with taps, tree, repair and hold cells, is printed beside it as a note and is not judged.

The clock figures follow the Design specification, section Measuring insertion and skew. They are read in the flat session at SS in both modes, from the late rising arrival at every flop's clock pin, and each root is judged on its own. ``all_registers`` also returns the SRAM macros, so the script takes their clock pins apart by master name and counts them only for the top's insertion. Latches or falling-edge flops would make the step fail, because it reads only the rising edge. A clock that is ideal, or a flop or SRAM pin with no insertion, also fails it.

A hold buffer is recognised by its instance name. ``repair_timing -hold`` names its buffers ``hold<N>``, the flow's own delay cells at leftover misses are named ``hold_mend<R>_<N>``, ``hold_grt<R>_<N>`` and ``hold_eco<R>_<N>``, and the partition's shift ECO names the delay cells that it puts on shift hold misses ``shift_mend<N>``. These are every cell that the flow inserts to mend hold, and no other cell of the flow has one of these names. The clock tree's own delay cells (``*_part_delay<N>``, ``gate_delay<N>``, ``register_delay<N>``) balance arrivals and are not counted. ``run.sh hold-report`` writes one report per level (``targets/hold_report_txe_port.txt`` and ``hold_report_txe_top.txt`` under ``OWN_SIGNOFF_OUT``). It has three sections, hold buffers and TT hold in func and in shift, and a section that does not end in its script's verdict, or a TT section without ten paths, fails the step. The partition is timed alone and the top flat with its partitions.

``ir_levels.py`` reads the ``ir`` check of each level's ``report.json`` (items ``drop/VDD`` and ``drop/VSS``) and does not recompute anything. A missing report, rail or figure fails it, and so does a worst rail that does not match the check's own ``ir_drop_pct``. Each level's own budget (0.5% and 2.5%) is judged by ``signoff`` and is only noted here.

No SDC sets ``set_max_transition -clock_path`` now, so there is no clock-path slew limit to measure. The targets step fails if one appears, until a script measures that slew at every clock-tree pin.

Power breakdown
---------------

``power_breakdown.py`` splits a level's sign-off power (``power/instances.tsv`` of ``signoff run``, computed at TT on the workload's activity) by class and by unit. It traces the clock network in the final netlist from the clock ports through buffers, inverters, clock gates and the port clock multiplexer, so clock cells are found by connection and not by name, and it gives each leaf clock cell's power to the units of the flops it drives. For each unit it reports the flops' power and the share of them that take a new value in an average cycle, from the activity of their outputs against their clock's rate. It fails on a missing or empty file, a line it cannot parse, a cell it cannot class, an instance of the netlist without a power row, or classes that do not add up to the total. It judges no limit: the power goals are sign-off's.

Negative runs
-------------

``scripts/signoff/run.sh --test STEP`` spoils an input and must see the check fail with its own FAIL line. A script error alone does not count as caught.

.. list-table::
   :header-rows: 1

   * - Step
     - Spoil
     - Seen
   * - scan shift
     - the partition netlist is written with the scan input of one flop on chain 1 cut, and checked against the table of the intact database
     - chain 1: 140 mismatches of 256, ``scan_sim: FAIL 1 of 3 chains``
   * - scan shift, clock gate
     - the partition netlist is written with the test enable of one clock gate (``u_disp_fifo.g_entry[0].g_gate[0]``) tied low by a TIELO cell
     - chain 2: 151 mismatches of 293, ``scan_sim: FAIL 1 of 3 chains`` (on the gated partition at its hold stage, run P15; the intact netlist shifts with 0 mismatches)
   * - four-state
     - an X forced on ``x_disp_valid`` (partition) and ``xf_valid`` (top) for five cycles after reset
     - ``xcheck: FAIL 5 of 400 cycles`` and ``5 of 600 cycles``
   * - flat timing
     - hold uncertainty raised to 2 ns at FF in func
     - ``FAIL flat_timing: cfg_clk hold slack -1977.0 ps (func FF)``
   * - utilization
     - limit lowered by 10 points, and ``u_port1`` moved 8 um east
     - ``FAIL utilization: 56.60% is over 48.0% by more than 0.5 points`` (P7), ``52.41% is over 43.0%`` (T4), ``FAIL channels: u_port0 to u_port1 is 14.000 um``
   * - SLVT
     - every third cell swapped to its SLVT twin
     - ``FAIL slvt`` at both levels (37.28% and 36.82%)
   * - clock tree
     - every clock limit lowered to 1 ps, and the late delay of one ``core_clk`` leaf buffer in ``u_port2`` raised fourfold
     - ``FAIL clock_tree: core_clk_top_insertion_func_ps 303.8 ps over 1 ps``, and ``FAIL clock_tree: core_clk_partition_skew_func_ps 96.5 ps over 80 ps`` (``u_port2`` flops up to 387.6 ps), on T4 with P7
   * - hold report
     - hold buffers added for a fifth of the cell area together with 2 ns of hold uncertainty, then an empty partition netlist
     - ``FAIL hold_buffers: 19.29%``, ``FAIL tt_hold: txe_port core_clk hold slack -1981.5 ps at TT (func)``, and ``FAIL hold_report: section 'TT hold, func' of txe_port is missing or incomplete``
   * - IR drop across the levels
     - copies of the top's ``report.json`` with both rails at 2.0%, then with VDD raised to 2.9%
     - the first passes, the second gives ``FAIL ir_levels: VDD 0.426% + 2.900% = 3.326%, over 3.0%``

Last figures
------------

From runs P21 and T17 of release 1.2 (``runs/release_1_2.rst``), in its ``make signoff``, on the outputs of ``signoff run`` at both levels (netlists, SPEF and ``report.json``) and their final databases. Every step passes, and every spoiled input is caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - P21
     - T17 (flat with P21 where timed)
     - Limit
   * - scan shift
     - 3 chains, no mismatch
     - 16 chains, 2,652 shift cycles, no mismatch
     -
   * - four-state
     - no unknown control output in 400 cycles
     - none in 600 cycles, register read acknowledged
     -
   * - flat timing, worst setup / hold
     -
     - +13.1 ps (shift, SS, ``scan_en``) / +4.3 ps (FF, both modes)
     - 0 ps
   * - utilization, scan netlist
     - 52.48%
     - 52.41%
     - 58.5% and 53.5%
   * - utilization, routed (note)
     - 61.23%
     - 53.33%
     -
   * - widest channel
     -
     - 6.000 um
     - 12 um
   * - SLVT
     - 6.53%
     - 8.72%
     - 28%
   * - hold buffers
     - 3,370 cells, 323.4 um2, 5.73%
     - 1,608 cells, 164.1 um2, 5.58%
     - 8% and 10%
   * - TT hold, func / shift
     - +16.1 / +14.9 ps
     - +13.5 / +15.6 ps
     - 0 ps
   * - IR drop VDD, P21 plus T17
     - 0.354%
     - 1.887%, sum 2.241%
     - 3%
   * - IR drop VSS, P21 plus T17
     - 0.299%
     - 1.990%, sum 2.289%
     - 3%

Clock figures at SS, flat, ``core_clk`` in both modes and the port clocks in func. In shift the partitions' port trees run from ``core_clk`` behind their clock multiplexer, so they count as ``core_clk`` there. Both modes read the same ``core_clk`` figures.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Root to top flops, partition pins (ps)
     - Partition pin to flops (ps)
     - Root to partition flop (ps)
     - Skew in a partition (ps)
     - Skew across levels (ps)
   * - ``core_clk``, func and shift
     - 283.0 to 341.6, 110.3 to 125.8
     - 185.8 to 223.2
     - 349.0
     - 36.9
     - 66.0
   * - ``port_clk0`` to ``port_clk3``, func
     - no top flops, pin 5.9 to 6.0
     - 167.9 to 187.8
     - 193.8
     - 19.8
     - 19.8
   * - ``cfg_clk``
     - 314.6 to 317.1
     -
     -
     -
     - 2.5

Two faults of earlier versions of the clock script are worth knowing when reading old records. It once took the 18 SRAM macros that ``all_registers`` returns as flops, so the early SRAM clock set the low end of the hierarchy skew (119.9 ps on T4), and it took all roots of a partition together in shift. Its NULL warnings came from the parasitics check, which passed the NULL net of an unconnected CTS dummy load to ``get_pins``. Both were fixed before the figures above.
