Own sign-off scripts
====================

The ``signoff`` command judges each level on its own. A few things it does not look at are covered by our own scripts in ``scripts/signoff/``: a scan shift simulation through every chain, a four-state simulation of the RTL after reset, flat timing across the hierarchy, and the targets of the specification that the command does not measure. ``make own-signoff`` runs all of them (the make fragment is ``scripts/signoff/signoff.mk``). Every step first runs on the design and then on a spoiled input that it must reject, and it exits non-zero on any miss. A missing file, an unread report or a count that cannot be parsed is a failure, never a pass.

Inputs
------

By default the scripts read the final databases and the netlists and parasitics that ``signoff`` writes for each level. Each default can be replaced from the environment, which is how the placed databases were checked below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``PORT_ODB``, ``TOP_ODB``
     - ``build/port/final.odb``, ``build/top/final.odb``
     - scan shift, utilization, hold buffers, SLVT
   * - ``PORT_NETLIST``, ``TOP_NETLIST``
     - ``build/signoff/txe_port/layout/final.v``, same for ``txe_top``
     - flat timing, clock tree, TT hold
   * - ``PORT_SPEF``, ``TOP_SPEF``
     - ``build/signoff/txe_port/parasitics/CORNER.spef``, same for ``txe_top``
     - flat timing, clock tree, TT hold (``CORNER`` is SS, TT or FF)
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

The bench (``tests/scan/``) drives the 5 ns test clock on every clock pin, holds ``scan_en`` and ``scan_mode`` high, and shifts a random pattern of the longest chain's length plus 256 bits into every chain. Just before each rising edge it compares each ``scan_out`` bit with the ``scan_in`` bit one chain length earlier, inverted where the table says so. A single mismatch fails the chain. It runs in Verilator on the layout netlist, with cell models that Yosys writes from the kit's TT Liberty. At the top, each partition copy is simulated from the partition's own netlist, and the SRAMs from our models in ``rtl/macros/``. A top build takes about 7 minutes and a partition build about 2.

Four-state simulation
---------------------

The benches in ``tests/xcheck/`` run the RTL of each level in Icarus (``iverilog -g2012``). Every reset is held low for its minimum length from the specification (8 cycles of ``core_clk`` and of each port clock, 4 of ``cfg_clk``), with the inputs idle and the crossbar and flag bus ready. From the release of the last reset, the control outputs are sampled on every falling edge of ``core_clk`` for 400 cycles in the partition and 600 at the top, which covers the 128-cycle slot table initialization. An X or Z on any of them fails. The control outputs are the ready and valid bits of every bus, ``acc_ce``, ``acc_we``, the event strobes and ``scan_out`` in the partition, and at the top also ``xf_valid`` and ``cfg_ack``. The top bench also makes one register read, which must be acknowledged.

Icarus 13 reads the RTL once three constructs that it does not support were written in another form (a declaration used before it appeared, whole-element copies of unpacked arrays, and an enum chosen by a conditional operator). On the RTL of commit 5c8459b both benches pass, and the top's register read is acknowledged with data 32'h00000003.

Flat timing
-----------

``flat_timing.tcl`` runs in ``sta``, one session for each mode and corner. It reads both netlists, links ``txe_top``, reads the top's SPEF and the partition's SPEF once for each copy with ``-path u_port0`` to ``u_port3``, and then the top's SDC of that mode. In func it also reads ``scripts/signoff/flat_func.sdc``, which repeats the partition's crossing exceptions under the top's clock names (``port_clk0`` to ``port_clk3``), because the partition SDC is not read in a flat run. Every loaded net must carry parasitics. The setup and hold slack of every clock group must be 0 or more, and a group without a path fails.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
   * - ``utilization.tcl``
     - cells (taps included, fill and decap left out) plus SRAMs and partition footprints, over the core area, as ``report_design_area`` counts it
     - 58% in the partition, 53% at the top, at most
   * - ``utilization.tcl``
     - gap between neighbouring partitions along the south edge
     - above 0 and at most 12 um
   * - ``clock_tree.tcl``
     - latest arrival at the partition clock pins, top flops and SRAM clock pins (top level), and from the partition pin to its flops (partition level)
     - 350 ps per level
   * - ``clock_tree.tcl``
     - latest arrival from the root to any partition flop
     - 595 ps
   * - ``clock_tree.tcl``
     - spread of flop arrivals within each partition copy
     - 80 ps
   * - ``clock_tree.tcl``
     - spread of flop arrivals at both levels
     - 100 ps
   * - ``hold_buffers.tcl``
     - area of the cells that ``repair_timing -hold`` inserts (named ``hold<N>``) over the standard-cell area without taps and fill
     - under 8% in the partition, under 10% at the top
   * - ``slvt.tcl``
     - SLVT cells over all standard cells without taps and fill
     - 28% at most per level
   * - ``tt_hold.tcl``
     - hold slack at TT in each mode, the partition alone and the top flat with its partitions
     - 0 or more

The clock figures are taken at SS in both modes from the late rising arrival at each register clock pin, in the flat session. The pin arrival of a partition is the earliest arrival at the cells that its clock net reaches inside the partition, so the partition's share includes the wire past its pin. In func, core_clk is judged across the hierarchy and each clock within a partition on its own. In shift one test clock drives every root, so each partition copy and the whole hierarchy are judged over all their flops together. The SRAM clock pins are clocked early on purpose, so they count for insertion but not for skew. A clock that is ideal or a register with no insertion fails the step.

No SDC sets ``set_max_transition -clock_path`` now, so there is no clock-path slew limit to measure. The targets step fails if one appears, until a script measures that slew at every clock-tree pin.

Negative runs
-------------

``scripts/signoff/run.sh --test STEP`` spoils an input in memory and must see the check fail with its own FAIL line. A script error alone does not count as caught.

.. list-table::
   :header-rows: 1

   * - Step
     - Spoil
     - Seen
   * - scan shift
     - the partition netlist is written with the scan input of one flop on chain 1 cut, and checked against the table of the intact database
     - chain 1: 140 mismatches of 256, ``scan_sim: FAIL 1 of 3 chains``
   * - four-state
     - an X forced on ``x_disp_valid`` (partition) and ``xf_valid`` (top) for five cycles after reset
     - ``xcheck: FAIL 5 of 400 cycles`` and ``5 of 600 cycles``
   * - flat timing
     - hold uncertainty raised to 2 ns at FF in func
     - ``FAIL flat_timing: cfg_clk hold slack -1977.0 ps (func FF)``
   * - utilization
     - limit lowered by 10 points, and ``u_port1`` moved 8 um east
     - ``FAIL utilization`` at both levels, ``FAIL channels`` at 14 um
   * - hold buffers
     - unplaced ``hold<N>`` buffers added for 10% of the cell area
     - ``FAIL hold_buffers`` at both levels
   * - SLVT
     - every third cell swapped to its SLVT twin
     - ``FAIL slvt`` at both levels
   * - clock tree
     - every clock limit lowered to 1 ps, on the partition trial tree
     - ``FAIL clock_tree`` on all five figures (partition skew 25.7 ps over 1 ps). On the placed databases the step fails earlier, on ideal clocks, so the test reports it as not caught there
   * - TT hold
     - hold uncertainty raised to 2 ns in the partition
     - ``FAIL tt_hold``

Last figures
------------

These come from the placed databases (``10_report.odb`` of both levels), before the clock tree, hold repair and routing, so none of them is a final figure. The netlists and SPEF for the timing steps were written by ``export.tcl`` with placement parasitics and ideal clocks (``SIGNOFF_TREE=0``).

.. list-table::
   :header-rows: 1

   * - Step
     - txe_port
     - txe_top
     - Result
   * - scan shift
     - 3 chains of 2,394, 2,395 and 2,359 flops, no mismatch
     - 16 chains (12 through the partitions, then 1,343, 1,344, 1,344 and 89 flops), no mismatch
     - pass
   * - four-state
     - no unknown control output in 400 cycles
     - no unknown control output in 600 cycles, register read acknowledged
     - pass
   * - flat timing, setup at SS func
     -
     - core_clk -47.4 ps, port clocks 212.9 ps, cfg_clk 5,316 ps
     - fail
   * - flat timing, hold at FF
     -
     - core_clk -12.0 ps in both modes
     - fail
   * - utilization
     - 57.98%
     - 53.03%, channels 6.0 um
     - fail at the top
   * - clock tree
     -
     - no tree yet
     - fail
   * - hold buffers
     - 0%
     - 0%
     - pass, no hold repair yet
   * - SLVT
     - 4.69%
     - 4.64%
     - pass
   * - TT hold, func
     - core_clk 17.0 ps, port_clk 16.7 ps
     - core_clk 3.8 ps (flat)
     - pass, ideal clocks

The flat setup miss at SS is the partition's own core_clk path, which also shows in its placed report, and the FF hold miss is on the same clock. Counted with its taps, the top stands 0.03 points over its utilization target, where the flow's placed summary leaves the taps out and reads 52.7%.

A trial clock tree of the partition (built on an earlier placement, outside the flow) was also read flat under the placed top, whose core_clk net has no tree yet. Each port clock arrived at 14 ps at the partition pin and at 172 to 198 ps at the flops, so 184 ps of partition insertion and 25.7 ps of skew. The core_clk figures of that run only show the unbuffered top net and say nothing about the design.
