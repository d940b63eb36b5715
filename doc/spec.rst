Design specification
====================

Dezful-TXE is the token exchange engine for four ports of the switch. For each port it takes decode-phase dispatch messages from the link layer, gives each message a receive slot and a sequence number for its (rank, expert) key, and sends it to the crossbar. When the crossbar has reported every data flit of a message written at its destination, the engine releases the slot's flag on the flag bus. In the return direction it multiplies the returned BF16 expert outputs by the gating weight, accumulates them in FP32, and sends the sums of a window to the crossbar with the window's last contribution.

What can be seen at the ports and registers is fixed in the Interface specification, and the ports between the partition and the top in the Partition interface. A rule given there is referred to and not repeated.

Levels and units
----------------

The engine is built in ASAP7 at 1.125 GHz as two levels. The top level ``txe_top`` places four copies of the hardened port partition ``txe_port``, 18 SRAM macros and four units of its own. A partition is placed with no parameter override and does not know which port it serves, so the top adds the port number wherever one is needed (the port field of the flag message, for example).

.. list-table::
   :header-rows: 1

   * - Instance
     - Level
     - Contents
     - Synthesized cells
   * - ``u_port0`` to ``u_port3``
     - ``txe_port``
     - port input registers, dispatch and return async FIFOs (8 x 128 bits each), 8-flit staging buffer and header parse, slot request and grant merge, crossbar output stages, done tracking, combine unit (one lane of BF16 multiply and three-stage FP32 add), accumulator bank scheduler, boundary registers
     - 36,599 each at RTL freeze (planned 24,000)
   * - ``u_slot``
     - ``txe_top``
     - request input register and 4-entry request queue per port, round-robin arbiter, slot table (fakeregfile_128x64), grant pipeline with two forward registers
     -
   * - ``u_flag``
     - ``txe_top``
     - order table (fakeregfile_64x64), done, error and port bits in flops, release in tag order, three-entry output queue
     -
   * - ``u_flag_slice``
     - ``txe_top``
     - two-entry register slice between ``u_flag`` and the ``xf_*`` pins
     -
   * - ``u_acc0`` to ``u_acc3``
     - ``txe_top``
     - four fakeram_256x64 banks per port, with a register stage on both sides of each bank
     -
   * - ``u_regs``
     - ``txe_top``
     - ``cfg_clk`` front end, request/acknowledge handshake into ``core_clk``, control, status and counter registers
     -
   * - top glue
     - ``txe_top``
     - reset synchronizers and distribution registers, south-edge port buffers
     - 14,180 for the top's logic in all at the first synthesis (planned 18,000)

LANES is a package constant (``txe_pkg::LANES``), and a constant is used rather than a parameter because a hardened partition cannot take an override. The plan put it at 2 and allowed 1 to 3, to be set from the trial counts to the value that brings a partition nearest its 24,000-cell estimate. It is set to 1. The placement trials gave 47,840 cells at LANES = 2 and 37,539 at LANES = 1 (Runs, Combine lanes from the trial counts). The frozen partition's count is given under RTL freeze below. A partition holds about 7,150 flops against the 4,200 of the estimate, which is most of the difference. The combine unit and its bank schedule still work at 2 and 3, and its unit bench runs at all three values.

Data flow
~~~~~~~~~

A dispatch flit enters ``u_port{i}`` from ``p{i}_disp``, crosses to ``core_clk`` through the dispatch FIFO and waits in the staging buffer. Each header sends a request to ``u_slot``, and when its grant is back the header leaves on ``x{i}_disp`` with slot, sequence number and tag filled in, followed by its data flits. ``u_port{i}`` counts the ``x{i}_disp_done`` pulses and reports the tag to ``u_flag`` after the last one. ``u_flag`` writes each grant's flag message into the order table at grant time and releases the messages in tag order through ``u_flag_slice`` onto ``xf_*``.

A return flit enters ``u_port{i}`` from ``p{i}_ret`` and crosses through the return FIFO. The combine unit reads the partial sums of the window from ``u_acc{i}``, adds the weighted products and writes them back. A last or only message also sends its sums on ``x{i}_ret``.

``u_regs`` drives the static controls (``ctl_*``) of the other units and counts the events (``evt_*``) that the partitions report.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Pin
     - Drives
   * - ``core_clk``
     - 888 ps
     - core PLL
     - south edge, centre channel
     - all core logic at both levels, the SRAMs
   * - ``port_clk0`` to ``port_clk3``
     - 1.000 ns
     - transmit PLL of port *i*
     - south edge, quarter *i*
     - the port side of ``u_port{i}`` (``port_clk`` inside the partition)
   * - ``cfg_clk``
     - 10 ns
     - management bus
     - north edge
     - the front end of ``u_regs``

All clocks are asynchronous to each other. Data crosses from a port clock to ``core_clk`` through the two async FIFOs of each partition, which use Gray-coded pointers and two-flop synchronizers. Register accesses cross between ``cfg_clk`` and ``core_clk`` through a toggle request and acknowledge, with address and data held stable while the toggle crosses. All crossings and reset inputs use the project's synchronizer wrappers (``txe_sync`` and ``txe_reset_sync``).

There are two modes. In ``func`` the clocks run as above. In ``shift`` all clock pins carry the 5 ns (200 MHz) test clock, so the crossings and the scan chains that run across partition ports become timed paths with hold checks. A partition has three chains (two on ``core_clk``, one on ``port_clk``) and the top has three on ``core_clk`` and one on ``cfg_clk``. No chain mixes clock domains, and the chain numbering at the pins is given in the Interface specification, section Scan.

Resets
------

Each reset is active low and belongs to one clock domain. It enters through a ``txe_reset_sync`` (two flops) in its domain, and all control flops have a synchronous reset, since ASAP7 scan flops have no asynchronous one. The visible effect of each reset, alone and together, is given in the Interface specification, section Resets. The internal structure behind it is below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Clears
     - Carried into other domains by
   * - ``core_rst_n``
     - ``txe_top`` (two flops), then five distribution registers in parallel, one for each partition and one for the top's units, all loaded on the same edge
     - all core logic at both levels. SRAM contents are not cleared, and the slot table is initialized afterwards.
     - the run status (``ctl_run``) into the partitions and ``core_up`` into the register port front end, both low until the 128-cycle table initialization has ended
   * - ``port_rst_n{i}``
     - ``u_port{i}``, on ``port_clk``
     - the port side of partition *i*
     - the port side's live level, synchronized into the partition's core side, whose fall starts the flush
   * - ``cfg_rst_n``
     - ``u_regs``, on ``cfg_clk``
     - the register port front end
     - a reset level, synchronized into the core side of the handshake

The distribution registers of the top and of the partitions are loaded from the same synchronizer output, so both levels leave reset on the same ``core_clk`` edge.

An effect that must outlast the reset pulse in another domain is carried by a level that the sending logic holds until the other side has answered. After a port reset the port side reports itself live again only once it has seen the core side close its FIFOs, so the core side always sees the port go away before the pointers move. A port reset that falls wholly inside a core reset starts no flush, because the core reset has already cleared everything that a flush would clear, and STATUS bit 4 + *i* then stays clear. The cfg side learns of a core reset from ``core_up``, which falls with the reset and rises when the initialization after it ends. It therefore stays low for at least 138 core cycles (123 ns, over 12 ``cfg_clk`` cycles) whatever the length of the reset pulse.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum low times are given in the Interface specification, section Clocks and resets. A pulse of *N* cycles of its clock is sampled low by the first synchronizer stage on at least *N* - 1 edges, because an edge at either end may fall in the setup window. The table checks that this covers the synchronizer, the distribution register and the slowest receiver of the level that the reset drives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reset edges seen by each control flop
     - Longest crossing it must start
     - Check
   * - ``core_rst_n``, 10 cycles
     - at least 9
     - run status into each ``port_clk{i}``, at most 5 core cycles plus 4 port cycles (8.4 ns at the rated clocks)
     - the port readies must be low before the release. 10 core cycles are 8.9 ns, so the minimum is 10 cycles and at least 5 core cycles plus 4 cycles of the slowest port clock
   * - ``port_rst_n{i}``, 8 port cycles
     - at least 7
     - flush request into ``core_clk``, at most 3 core cycles
     - the port side stays not live until it has seen the core side closed, so any pulse that resets the port side of a running port starts the flush
   * - ``cfg_rst_n``, 4 cycles
     - at least 3
     - reset level into ``core_clk``, at most 3 core cycles
     - the internal reset lasts at least 30 ns, about 33 core cycles

The flush and the table initialization are timed by the logic and end when their conditions are met, so their length does not depend on the reset pulse. A flush lasts until the crossbar has returned the done pulses of all started messages, which the crossbar can delay for any time.

Dispatch path
-------------

A dispatch message is a header flit followed by 1 to 15 data flits, with the formats and rules of the Interface specification, section Dispatch. A flit is captured in the port input register at the ``port_clk`` edge that accepts it and written into the dispatch FIFO at the next port edge. On the core side it moves into the 8-flit staging buffer. A header sends its slot request, a one-cycle pulse with its 7-bit key, in the cycle in which it enters staging. The header leaves staging when its grant is back, and its data flits follow without a gap when they are there.

Latency
~~~~~~~

The table follows a header through an idle engine, with a credit in hand and the crossbar ready. Times count from the accepting ``port_clk`` edge, and each step ends at a register.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case (ns)
     - Core cycles
   * - Input register to FIFO write, one port cycle
     - 1.000
     - 1.13
   * - First core edge after the pointer update (up to one cycle of phase)
     - 1.888
     - 2.13
   * - Edge lost to the synchronizer's setup window
     - 2.776
     - 3.13
   * - Second synchronizer stage
     - 3.664
     - 4.13
   * - FIFO read into staging, header parse, request registered at the partition output
     - 4.552
     - 5.13
   * - Request registered at the top's input
     - 5.440
     - 6.13
   * - Arbitration at the top, table address captured by the SRAM
     - 6.328
     - 7.13
   * - Table read, data registered
     - 7.216
     - 8.13
   * - Key compare, forward and increment, grant registered and table written
     - 8.104
     - 9.13
   * - Grant registered at the partition input
     - 8.992
     - 10.13
   * - Header registered at the crossbar output
     - 9.880
     - 11.13

The plan counted 11 cycles for this path. The top registers every partition output that it uses, the slot requests included, and that adds one cycle before arbitration. The bench counts from the accepting port edge to the edge at which the crossbar takes the header, one edge after the output register loads, and rounds up to whole cycles. It measures 12 core cycles (``bench_max_dispatch_latency_cycles``) against the limit of 14. The table assumes that the synchronizer loses an edge to its setup window, which never happens in simulation. With that edge lost the header is taken at 12.13 cycles (10.77 ns), which still leaves 1.66 ns under the limit of 12.43 ns, room for one more register stage if the layout needs it. The implemented stages are listed in the dispatch unit description.

Throughput
~~~~~~~~~~

A port delivers at most one flit per port clock, which is 0.888 flits per core cycle. A message of *n* flits in all (header included) therefore needs 0.888 / *n* grants per core cycle on its port. Two limits apply.

The first is the credit loop of one port. A credit is taken when a request is registered at the partition output (cycle *t*). The request is in the top's input register at *t* + 1, the grant is at the partition input at *t* + 5, and the credit can be used again for a request registered at *t* + 6. With four credits a port is granted up to 4 / 6 = 0.67 times per core cycle. A further register stage in this loop would bring the bound to 0.57.

The second is the allocator itself, which grants once per core cycle over all four ports and the register port.

.. list-table::
   :header-rows: 1

   * - Flits per message
     - Grants needed, one port
     - Grants needed, four ports
     - Result with the crossbar ready
   * - 2
     - 0.444
     - 1.78
     - one port alone runs at the full port rate. Four ports share one grant per cycle and each runs at 0.56 of its port rate.
   * - 3
     - 0.296
     - 1.18
     - four ports run at 0.84 of the port rate
   * - 4
     - 0.222
     - 0.89
     - all ports at the full rate
   * - 8
     - 0.111
     - 0.444
     - all ports at the full rate, with the allocator 44% busy

Two-flit messages on one port need 0.444 grants per cycle. The credit loop gives 0.67, and the allocator's one grant per cycle covers it, so one port runs at the full rate with about 50% to spare. On four ports at once, 2-flit and 3-flit messages are bound by the allocator. For 8-flit messages on all four ports each port needs 0.111 grants per cycle, far below both limits, so the dispatch rate is set by the port clock alone. The sign-off goal is at least 0.98 flits per port clock on all four ports with 8-flit messages (``bench_dispatch_flits_per_port_cycle``). The measured rates are in the Verification document, section Results.

The FIFO depth covers the pointer round trip. The read of an entry is at most 3.55 ns after its write, and the read pointer reaches the port side at most three port edges later. The write side therefore sees at most seven of its eight entries in use when the core side reads at full rate, and it never holds back the port.

The tracking queue of each port adds a limit that depends on the crossbar. Its 16 entries each hold a message from the push of its header into the output stage until its last done pulse has been counted. With all 16 in use no header is pushed. A message of *n* flits holds its entry for about 3 + 1.13 (*n* - 1) core cycles plus the crossbar's done latency, and at the full port rate a port starts 0.888 / *n* messages per core cycle. One port therefore keeps its full rate while the done latency stays below about 17 *n* - 2 core cycles, that is 32 cycles for 2-flit messages, 66 for 4-flit and 133 for 8-flit messages. Beyond that the port carries 16 messages per entry lifetime. For example, with 4-flit messages and done pulses 100 core cycles late an entry lives about 106 cycles, and the port carries about 0.68 flits per port clock.

Outstanding flags add a second limit that depends on the crossbar. Only 64 tags may be in use, and a tag is in use from its arbitration until its flag has left on ``xf_*``. For 8-flit messages on four ports (0.444 grants per cycle) a tag lives about 17 core cycles plus the crossbar's done latency, so that latency must stay below about 125 core cycles to sustain the full rate. For 2-flit messages on four ports at one grant per cycle the bound is about 47 core cycles. Beyond it the four ports fall below the allocator's 0.56 of the port rate.

Slot allocator
--------------

Each entry of the slot table holds the key's next slot index (12 bits) and its next sequence number (32 bits). The assignment rules, ring masking included, are those of the Interface specification, section Slot and sequence assignment. Each request is registered at the top's input and then goes to arbitration, or into its port's queue when the queue is not empty. The request queues take at most one request per port per cycle and cannot overflow, because a port makes a request only with one of its four credits. A round-robin arbiter picks one of the queue heads or the register port in each cycle.

The grant pipeline runs one grant per core cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - request in the top's input register
   * - 1
     - arbitration, table read address at the SRAM, order tag claimed
   * - 2
     - table read, data registered
   * - 3
     - key compare against the two previous grants, forward, mask and increment, grant registered, table write issued
   * - 4
     - grant at the partition input register

Why two forward registers suffice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant reads its entry at the end of cycle 1 and writes it back at the end of cycle 3, two edges later. The two-port table returns the old data when a read and a write of one entry fall on the same edge. Take grants A, B and C for one key in three consecutive cycles.

- B reads one edge after A, before A's write, and gets stale data. In B's cycle 3, A is the last grant, so B takes A's result from the first forward register.
- C reads on the edge at which A writes, and also gets stale data. In C's cycle 3, A is in the second forward register and B in the first. C takes the newer match, B, or A if B had another key.
- A fourth grant, one cycle after C, reads after A's write has landed, so it needs A from neither register. B is in the second register if it is needed.

A grant more than two cycles back has always reached the table, so two forward registers cover all cases. The forward registers hold the key with the post-increment index and sequence number, and the ring mask is applied to their output as to the table's, so a ring made smaller under traffic never issues an index outside the ring.

Table initialization and the register-port table accesses (TCMD) enter the same pipeline as a fifth requester. Their writes go through the forward registers like a grant's result, so no grant writes over them, and a pending one wins the next arbitration to avoid starving it under full traffic. After a core reset the initialization writes all 128 entries (128 cycles) before the first grant.

Each grant also claims the next order tag, at arbitration. ``u_slot`` counts the tags in use from its own claims and the releases from ``u_flag``, so the grants still in the pipeline count against the stop at 64. With a count of granted tags alone, two grants in flight behind the 63rd tag would both start and the second would reuse a tag whose flag is still outstanding, which the grant pipeline model found (Protocol models, section Findings). Register accesses and initialization writes claim no tag, so a TCMD access completes even while 64 tags are held.

Flag sequencer
--------------

A partition tracks the messages that the crossbar has accepted, in acceptance order, with the number of data flits each still needs done. Each ``x{i}_disp_done`` pulse counts against the oldest, and when its count reaches zero the partition reports the tag on ``flag_done_*``. The four partitions can report in the same cycle, and ``u_flag`` sets all four done bits then.

``u_flag`` keeps the 64-bit flag message of each outstanding tag in the order table (written at grant time) and the done, error and port bits in flops. A read pointer walks the tags in grant order. When the entry under it is done, the entry is read into a three-entry output queue. The field layout is in the Interface specification, section Flag bus.

The queue does not drive the pins. ``u_flag`` sits in the north strip and ``xf_*`` enters under the centre channel on the south edge, about 140 um away, and ``xf_ready`` arrives 445 ps into the cycle. A two-entry register slice (``u_flag_slice``, ``rtl/top/txe_flag_slice.sv``) is therefore placed next to the pins, with registered ready on both sides. ``xf_ready`` reaches only the slice's flops, and every flag leaves one core cycle later than ``u_flag`` releases it. The slice returns a registered pulse for each flag that leaves on ``xf_*``, and only that pulse frees the flag's tag, so flags held in the slice behind a low ``xf_ready`` still count against the 64.

Releasing in one global grant order is what keeps flags in sequence order for a key whose messages come from several ports. The price is a coupling between ports. Suppose port 1's crossbar output stalls while tag 17 still has data flits to send. Flags for tags 18 onward wait, whichever port sent them. Grants go on until 64 tags are outstanding, at which point no port is granted, the staging buffers fill and the port readies fall. Traffic resumes by itself when port 1's crossbar output moves again. We accept this coupling for the decode-phase small-message class, because keeping per-key order across ports any other way would take per-key or per-port order tables for a case that does not arise without a crossbar stall.

A tag reported with the error bit leaves as a flag with the error bit set, still in grant order, so that no flag overtakes the data of an earlier slot.

Combine and accumulators
------------------------

Each port has 2,048 FP32 partial sums in its four banks. The combine unit takes LANES elements per core cycle, multiplies each by the message's weight and applies the product as the message's phase asks. The arithmetic rules are those of the Interface specification, section Combine operation. Return flits are held back on ``p{i}_ret_ready`` to the combine rate. With LANES = 1 a data flit of eight elements takes eight core cycles, so the return path carries about 0.14 flits per port clock.

Word and bank mapping
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - word *w* of element *e*
     - *w* = *e* / 2, rounded down
   * - half of the word
     - even *e* in bits 31:0, odd *e* in bits 63:32
   * - bank
     - *w* mod 4
   * - row
     - *w* / 4, rounded down, which is also the flit number *e* / 8

For example element 1,235 is in word 617, upper half, bank 1, row 154. Because a return header gives its base in whole flits, data flit *k* of a message fills row (base + *k*) of all four banks. Output data flit *m* of a last message reads banks 0 and 1 for even *m* and banks 2 and 3 for odd *m*, in row base + *m* / 2.

Bank scheduling
~~~~~~~~~~~~~~~

The partition drives each bank separately through ``acc_ce``, ``acc_we``, ``acc_addr`` and ``acc_wdata``, with read data four cycles after the access leaves the partition (Partition interface, section Accumulator timing). The read-to-write distance D is about 9 cycles. Four of them are the read through the top's two register stages, and the rest are the FP32 add and the write back through the top's input stage. Every word of a message is read once and written once, and the lanes take their elements from a small word buffer, so LANES of 1, 2 and 3 all fit the schedule. A cycle can hold up to two reads and two writes on four different banks. With LANES = 3 the unit reads and writes three words every two cycles.

Two hazards are handled in the partition. Each cycle the bank of each read is compared with the banks written in that cycle, and on a match the write goes first and the read waits a cycle, because gaps in the return flits and message boundaries shift D. A read of a word whose write is still in flight waits for the adder output and takes the sum from there. So back-to-back contributions to one window (the top-k outputs of one token, for example) stall for the adder's latency, not for D.

The adder has three stages, and with the issue step two dependent elements must be 4 cycles apart. A window of *L* flits puts 8 *L* elements between them, so the stall shows only when *L* is below LANES / 2, and at LANES = 1 it never shows. The derivation is in the combine unit description. The sign-off goal is a rate of at least 0.95 LANES elements per cycle on the workload (``combine_rate_per_lane``). The measured rates are in the Verification document, section Results.

Timing across the boundary
--------------------------

All paths between a partition and the top run flop to flop. For those ports the partition keeps 25% of the ``core_clk`` period inside (222 ps) and the top has 75% (666 ps), so the partition is constrained with 666 ps of input and output delay on them. Inside the partition every output port is driven by a flop of its own, straight from QN, and a ready input only selects between next values that are already computed at the flops (dispatch unit description, section Boundary registers). On the south edge the top only buffers the pin, and the partition's budgets are the specification's port budgets (see Targets) less the top's buffer and wire. The exact values, and the budgets in shift mode, are set in the constraints description.

The SRAMs' clock-to-output of 218 ps (240 ps with the 10% derate) is taken by the register stage next to each bank, so no macro path crosses a partition boundary.

Clock plan
----------

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Planned (ps)
     - With 5% late derate (ps)
     - Limit (ps)
   * - ``core_clk`` pin to partition clock pin (top tree)
     - 120
     - 126
     - 350 per level
   * - partition clock pin to partition flops
     - 170
     - 179
     - 350 per level
   * - root to partition flops
     - 290
     - 305
     - 595
   * - root to top flops
     - 290
     - 305
     - 350 per level
   * - root to SRAM clock pins
     - 240
     - 252
     - 350 per level

The skew limits, and how insertion and skew are measured, are given under Measuring insertion and skew below. The top balances its flops to the partitions' flops at about 290 ps, which leaves 45 ps under the per-level limit once derated.

In practice the partitions' own insertion is longer than planned (232 ps in func and 253 ps in shift at SS in run T9, against 170 ps), so their pins would have to be clocked at about 75 ps to put their flops on the top's mean, and the trunk from the ``core_clk`` pin reaches them at 97 to 112 ps. In shift the partitions' port trees also hang on ``core_clk`` behind their clock multiplexer, and their latest flops came 111 ps after the top's earliest, over the 100 ps limit on skew across the hierarchy, while the top's latest flop stood 30 ps under its 350 ps limit. So the clock tree stage puts one delay cell ahead of the register tree's root, chosen to move the top's flops about 20 ps later, which is the middle of that window (about 91 ps of skew and 340 ps of insertion on T9's figures). The SRAM, strip and ``cfg_clk`` branches are hung against the delayed tree, so their offsets stay as planned. The cost is hold on the paths from the partitions into the top's flops, which lose the whole shift (about 13 ps at FF). On T9's layout that put 7 endpoints of ``acc_wdata`` and ``acc_addr`` into the bank stages under 0 ps and 154 under the 10 ps margin of the global-route repair, which the top's hold repair then closes with more buffers in the bank channels.

With the clock gates (release 1.1) the window moved, and the cell was derived again. The gated partition's flops stand 187 to 224 ps behind its pin in both modes, against 190 to 218 ps in release 1.0 and 253 ps in shift in T9 (own clock-tree script on run T13), so its latest flops no longer come late against the top's earliest: in T13, which still took the BUFx2 SLVT, the top's own latest flop set both figures, at 361.7 ps of insertion against 350 ps and 77.8 ps of skew across the hierarchy (from ``u_port1``'s earliest flop at 283.9 ps). Without the cell the top's flops come about 17 ps earlier, which puts them at about 344 ps at worst on T13's layout and the skew at about 66 ps, in both modes. The planned shift is therefore 0 ps and the clock tree stage takes no cell (Floorplan, section Clock trees at the top). Partition-to-top hold at FF gains the 13 ps that row C-1 of the design review counted against it, and top-to-partition hold loses it, which the top's hold repair closes.

Early SRAM clock
~~~~~~~~~~~~~~~~

The macros ask 50 ps of hold at all corners, and each SRAM input is driven from a register stage a few microns away. With the 8 ps hold uncertainty and a little OCV on the clock paths that the two do not share, an input needs about 61 ps of data delay after a common clock edge, while the register's clock-to-output at FF is only 35 to 45 ps (SDFHx1). Clocked with their register stage, the 1,342 inputs that are not tied (all bank inputs and the tables' inputs without their write masks) would each need a delay cell of 20 ps or more. At one HB2xp67 (0.073 um2) per input that is 98 um2, about 4.5% of the top's standard-cell area, and with the two cells per input that longer wires often need it nears the 10% limit.

We therefore take the SRAM clock pins off the macro tree and hang them on the register tree, about 50 ps ahead of the register stage beside them (240 against 290 ps at SS). At FF the offset shrinks with the insertion to roughly 30 ps, which together with the register's clock-to-output meets the 61 ps with a few picoseconds to spare. The offset is checked at FF, and it can grow if that check falls short, because the write-side paths into a macro are only a few microns long and the read path gains from it.

.. list-table::
   :header-rows: 1

   * - Read path at SS
     - ps
   * - SRAM clock pin, late derate
     - 252
   * - clock-to-output with the macro derate
     - 240
   * - wire into the register stage, about
     - 30
   * - arrival
     - 522
   * - required: register stage clock (290, early derate 276) plus 888, less 27 of uncertainty and about 25 of setup
     - 1,112
   * - slack
     - about 590

Port and register clocks
~~~~~~~~~~~~~~~~~~~~~~~~

A port clock reaches only its partition, and ``cfg_clk`` only the front end of ``u_regs``. In shift mode one test clock drives every root, so any difference in insertion between two trees appears as skew on the crossing and chain paths. Inside a partition the port tree and the core tree are built to one insertion, and in shift a clock multiplexer at the port tree's root runs it from the partition's ``core_clk`` pin (Timing constraints, section Shift-mode clock of the port tree), so the partition's crossings see only the difference between its two trees. At the top the ``cfg_clk`` tree is delayed to the core tree's insertion. The ``port_clk`` pins of the partitions are not, because each link-layer input would then need about as much hold delay at the top (-204 ps in the first trial).

The port tree still makes the port-edge inputs need hold delay in ``func``, since their minimum input delay is zero. At FF the insertion is roughly 175 ps, and each of the 258 port inputs of a partition needs about that much delay, some four or five HB4xp67 cells. That is roughly 120 um2, about 4% of a partition's cell area against its 8% limit.

Measuring insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion and skew are read at SS on the flat layout, in both modes, from the late arrival of the rising edge at each flop's clock pin. Every clock tree (one root) is judged on its own. Skew within a partition is the spread over that partition's flops of the root, and skew across the hierarchy is the spread over the top's flops and all partitions' flops of the same root. In shift the test clock enters at every root, and the offset between two roots is not skew, because the hold checks of the crossing and chain paths already time it. So shift mode judges each root on its own too.

.. list-table::
   :header-rows: 1

   * - Figure, per clock and mode
     - Limit (ps)
   * - root to the partition clock pins, the top's flops and the SRAM clock pins
     - 350
   * - partition clock pin to the partition's flops
     - 350
   * - root to any partition flop
     - 595
   * - skew within a partition
     - 80
   * - skew across the hierarchy
     - 100

The SRAM clock pins run early on purpose (see Early SRAM clock), so they count for insertion and not for skew. The arrival at a partition clock pin is taken at the first cells that the pin's net reaches inside the partition, so the short wire from the pin to the first buffer is counted in the top's share.

Power plan
----------

Both levels have one supply (VDD) and ground (VSS).

.. list-table::
   :header-rows: 1

   * - Level
     - Rails and straps
     - Supply pins or feed
   * - ``txe_port``
     - M1 and M2 rails, straps up to M6
     - pins on M6
   * - ``txe_top``
     - M1 and M2 rails for its standard cells, macro grids over the banks and tables, straps on M7 to M9
     - bumps on M9, joined down to the partitions' M6 pins

The static IR limit of 3% per rail is split between the levels because their drops add. A partition fed on its M6 pins drops about 0.2%, while the top's drop from the bumps binds, so we give 0.5% to the partition and 2.5% to the top. For the analysis each 256x64 bank is taken at 1.5 mW and each two-port table at 1.0 mW.

Power estimate
~~~~~~~~~~~~~~

The estimate is for TT (0.70 V), which is the corner of the power sign-off, at 1.125 GHz on a busy workload. The flop figure comes from the Liberty of SDFHx1 (about 0.6 fJ of clock-pin internal energy and 0.48 fF of clock-pin load per cycle) with the clock tree's share and some data activity added. The other cells are taken at about 1.2 fF switched per toggle at 15% activity. The counts are those of the placed databases (Floorplan, section Results).

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Each
     - Power (mW)
   * - flops, with their share of the clock tree
     - 32,600 (28,592 in the partitions)
     - 2 uW
     - 65
   * - other standard cells
     - about 128,000
     - 0.15 uW
     - 19
   * - 256x64 banks
     - 16
     - 1.5 mW
     - 24
   * - two-port tables
     - 2
     - 1.0 mW
     - 2
   * - leakage at TT
     -
     -
     - under 1
   * - total
     - about 161,000 cells and 18 macros
     -
     - about 110

Over the top's core of 0.099 mm2 that is 1.1 W/mm2 on average. The density is not even. A partition comes to about 18.6 mW on its 9,277 um2 core (2.0 W/mm2), and a bank row to about 7 mW on 4,500 um2 (1.6 W/mm2). The bumps over the partitions carry the densest load, so the pitch is chosen for 2.1 W/mm2, a little above the partitions' 2.0 W/mm2.

Clock gating
~~~~~~~~~~~~

Release 1.0 has no clock gate. Every flop is clocked on every edge of its clock, and every register with an enable holds its value through a multiplexer in front of its D pin. At the power sign-off's workload a partition draws 25.52 mW, of which 9.62 mW is the clock tree and 10.85 mW the flops, and most of the flops' figure is their clock pins' internal power (about 1.41 uW each at TT). The breakdown of that run is in ``runs/power_breakdown_1_0.rst``. It shows which registers are clocked on every edge and yet rarely take a new value:

.. list-table::
   :header-rows: 1

   * - Unit (release 1.0)
     - Flops
     - Flop power (mW)
     - Leaf clock power (mW)
     - New value per cycle
   * - ``u_combine``
     - 2,649
     - 4.39
     - 2.41
     - 8.8%
   * - ``u_stage``
     - 1,099
     - 1.60
     - 1.01
     - 4.1%
   * - ``u_disp_fifo``
     - 1,054
     - 1.36
     - 0.84
     - 4.9%
   * - ``u_ret_fifo``
     - 1,054
     - 1.24
     - 0.84
     - 1.0%
   * - ``u_out``
     - 269
     - 0.63
     - 0.25
     - 32%

The FIFO entries and the staging entries are written in turn, so each entry loads at most once in eight writes. The return buffer has two entries, but at one element per cycle it takes a flit once in eight cycles, so each of its entries loads once in 16. Their 3,336 flops hold 47% of the partition's clock sinks. The combine unit's word buffers and pipeline load in nearly every workload cycle while a return message is in flight, which in the workload is almost always, and the output stages load on almost every cycle. Gating them would save little at this workload, so release 1.1 leaves them ungated.

Gate groups
^^^^^^^^^^^

Every gate is a ``txe_clk_gate``, the wrapper around the kit's ICGx4 (LVT). Its test enable is ``scan_en``, so that every flop shifts in scan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Group
     - Gates
     - Flops
     - Enable
   * - ``u_disp_fifo``
     - ``port_clk`` (port tree)
     - 16 bits of one entry
     - 64
     - 1,024
     - ``wr_en`` and the write address equal to the entry
   * - ``u_ret_fifo``
     - ``port_clk`` (port tree)
     - 16 bits of one entry
     - 64
     - 1,024
     - the same
   * - ``u_stage.u_stage``
     - ``core_clk``
     - one entry, 129 bits
     - 8
     - 1,032
     - ``open`` and ``fifo_valid`` with the write address equal to the entry
   * - ``u_ret_buffer``
     - ``core_clk``
     - one entry, 128 bits
     - 2
     - 256
     - the push with the write address equal to the entry
   * - in all
     -
     -
     - 138
     - 3,336
     -

A FIFO entry is written exactly when its gate opens, so its flops lose their hold multiplexers. The write enable comes from the frame unit's registered ``fifo_write``, so the gate's enable path starts at a flop on the same tree.

The staging buffer's push can depend on the pop of the same cycle (a full buffer takes a flit while its head leaves), and that pop comes from the head entry's header bit through the output stage. On that path the gate's enable would lose the gate's own delay and its setup time of 58 ps at SS against the flops. So a queue entry's gate opens on ``push_ahead``, a superset of the push built from registered state only, and the entry keeps its hold multiplexer and loads only on the push. An assertion in ``txe_disp_queue`` fails a push without ``push_ahead``, and a fault of the sign-off configuration (``tests/cases/gating/stage_push_ahead.patch``) shows that the bench stops on it. In the return buffer the push itself comes from registered state, so ``push_ahead`` is the push.

The top is not gated in release 1.1. Its own cells draw 13.64 mW. The flops with the most clock power are the register port's 791 (1.02 mW), most of them counters that count on almost every workload cycle, and the bank stages' 552 per port (0.86 mW each), which set the hold margin at the SRAM inputs against the early SRAM clock. In release 1.0 the top's register tree stood 8.8 ps under its 350 ps limit. The tree builder puts clock gates on a tree of their own, which in the partition needed the balancing steps below, and at the top that step would have to fit under the hand-built SRAM and partition branches. We leave the top's registers ungated and hold its own cells to their release 1.0 figure. The register port's write-only registers (about 100 flops) and its message and stall counters are the first candidates for a later release. In the gated build (run T14) the top's own cells read 13.527 mW, with fewer hold cells and no clock-tree dummy loads, and the top's flops stand at up to 340.3 ps, 9.7 ps under the limit, without the delay cell of row C-1.

Clock tree
^^^^^^^^^^

A gate must take the place of a tree level, not add one. The partition's trees end in BUFx8 leaf buffers, each driving 9 or 10 flops (about 6 fF) in 29 to 33 ps at SS. An ICGx4 driving 16 flops (about 10 fF) takes 34 ps at SS, against 36 ps for a BUFx8 at that load.

The tree builder does not treat a gate as a leaf. It hangs the gates of each clock on a tree of their own, beside the registers' tree, and balances the two by an estimate that takes a gate for a sink of no delay. Left to itself it also put two buffers under every 16-flop gate, and then delayed the port tree's ungated registers by 70 ps to match (the first trial in ``runs/clock_gating.rst``). The clock tree stage (``cts.tcl``) therefore does the following:

- Only the root nets, and the nets behind the two larger gate kinds (a whole staging or return buffer entry), get a tree. A 16-flop FIFO gate drives its flops directly.
- The port tree's clock multiplexer now drives two tree roots, so its AO21x1 is replaced by an AO21x2 (LVT), which takes about half the delay.
- On each tree the part with fewer registers, gated or ungated, is delayed by BUFx2 cells at its root until the mean arrivals of the two parts agree within 8 ps. A gate whose flops come out more than 12 ps early gets a BUFx2 ahead of its clock pin, a 16-flop gate more than 20 ps late moves up one level, and a lone register that the builder hung on an upper level gets a BUFx2.

In shift the port tree runs from ``core_clk`` through the multiplexer's test leg. The shift hold stage balances the two trees on the means of their ungated registers only, because every crossing between the trees starts or ends at one of them (pointers, synchronizers, flush levels), while the gated FIFO entries only launch into the read side.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.0 (P14, T11)
     - Limit
   * - partition clock pin to flops, func / shift
     - 233.5 / 243.6 ps
     - 350 ps
   * - root to partition flops, func / shift
     - 342.8 / 352.7 ps
     - 595 ps
   * - root to top flops
     - 341.2 ps
     - 350 ps
   * - skew within a partition, func / shift
     - 18.5 / 39.6 ps
     - 80 ps
   * - skew across the hierarchy, func / shift
     - 66.4 / 76.3 ps
     - 100 ps
   * - partition-to-top hold at FF
     - +4.3 ps
     - 0

Skew across the hierarchy has 23.7 ps left in shift. It is set by the partition's latest flops against the top's earliest, and the partition's pins already arrive as early as their trunk allows, so the partition's latest flops must not move later than in release 1.0. Its earliest may move earlier, within the 80 ps of skew in a partition. The clock tree stage is judged on those two figures in both modes before a build is routed.

Enable timing
^^^^^^^^^^^^^

A gate's enable is checked against the gate's own clock pin, which is a level earlier than its flops, and the ICGx4 asks 58 ps of setup at SS against 26 ps for an SDFHx1. Every gate's enable therefore starts at a register: the frame unit's ``fifo_write`` and the write pointer for the FIFOs, and ``open``, the pointer synchronizer's ``fifo_valid`` and the write address for the queues. The port side has 1 ns and the core side 888 ps for a register and a three-bit compare.

Shift timing
^^^^^^^^^^^^

OpenSTA passes no clock edge through a clock gate whose test enable is held high, so with ``scan_en`` held at its port in the shift SDC every gated flop would go unclocked, and with them the chain links through them. The partition's shift SDC therefore holds the scan flops' SE pins high instead and gives ``scan_en`` the shift budget of the other inputs, so that the gates' test-enable checks are timed. Flat timing of the top in shift does the same (``scripts/signoff/flat_shift.sdc``).

Area
^^^^

The FIFO entries' 2,048 hold multiplexers go, and 138 gates come in. Synthesis gives about 31,000 cells and 4,300 um2 against 36,599 cells and 4,731.0 um2 at RTL freeze, so the frozen outline holds the scan-swapped netlist at about 52% against the 58% target. The outline stays as locked, and the floorplan check's band for the partition reaches 10 points under the target instead of 3.

Expected power
^^^^^^^^^^^^^^

At TT a gated flop draws its clock-pin power only in the cycles in which it loads, and the leaf nets behind a gate switch just as often. The staging and return buffer gates open on every cycle in which a flit waits, which in the workload is about as often as their entries load. The figures below are estimates from the release 1.0 breakdown (``runs/power_breakdown_1_0.rst``), scaled to the gated flops.

.. list-table::
   :header-rows: 1

   * - Part of ``txe_port``
     - Release 1.0 (mW)
     - Release 1.1, expected (mW)
   * - flops of the gated groups
     - 4.40
     - 0.6
   * - leaf clock nets of the gated groups
     - 2.82
     - 0.4
   * - 138 gates, clock pins switching on every edge
     - 0
     - 0.4
   * - buffers behind the entry gates of the queues
     - 0
     - 0.1
   * - hold multiplexers of the FIFO entries, 2,048 removed
     - at most 0.33
     - 0
   * - the rest
     - 17.97
     - 17.97
   * - total
     - 25.52
     - about 19.5

That is under the goal of 20.4 mW (20% below release 1.0) with about 0.9 mW to spare. The top's figure is then 26 + 63.09 + 4 x 19.5 + 13.64 = about 181 mW against the goal of 184.3 mW. The 26 mW are the statement's 1.5 mW per 256x64 bank and 1.0 mW per table, which sign-off adds to the kit's SRAM Liberty, and the 63.09 mW are the SRAM clock pins, which the Liberty charges on every edge whether or not the macro is enabled. Neither changes here. No SRAM clock gate is built.

Hazards
^^^^^^^

- A FIFO gate is never closed in a cycle in which its entry must load, because its enable is the entry's write condition itself. A write in the cycle after the pointer wraps goes to entry 0 and opens entry 0's gates.
- A queue gate opens on ``push_ahead``, and the assertion ``push_inside_ahead`` fails a push outside it.
- A flush or a port reset clears the FIFO and queue pointers, not the entries, so no entry needs a clock while its pointer is held.
- In the first cycle after a reset the write enables are low and every gate stays closed. The entries' contents are not read until written.
- ``scan_mode`` does not reach the gates. With ``scan_en`` low, a gate works as in functional operation, so capture clocks only the entries that load.
- In shift the FIFO gates sit behind the port tree's clock multiplexer, which runs them from ``core_clk``, and ``scan_en`` high opens every gate. The scan shift simulation shifts every chain through them, and fails on a copy of the netlist in which one gate's test enable is tied low.
- The locked testbench holds ``scan_en`` low, so the gates' test enables never toggle in it. Coverage reaches the 90% bars without an exclusion, and the scan shift simulation is the test of the test enable.

Bump pitch
~~~~~~~~~~

M9 is about 0.4 ohm per square in sign-off, so a bump's pad width matters. The sign-off tool's closing notes for ASAP7 (section asap7, at 20,000 cells and more) report that at 1.6 W/mm2, with each rail's bumps 50 um apart, one source point per bump read 2.7% of drop, and source points on the straps under a 16 um pad read 1.3%. The drop grows in proportion to the power density and with the square of the pitch (a little faster, through the pad-size term).

.. list-table::
   :header-rows: 1

   * - Feed at 2.1 W/mm2
     - 50 um pitch
     - Pitch for 2.5%
   * - one source point per bump
     - 3.5%
     - about 42 um
   * - points on the straps under a 16 um pad
     - 1.7%
     - about 58 um

We place the bumps of each rail on a 50 um square grid, with the VSS grid offset by 25 um in both directions from the VDD grid, and 16 um pads on M9. The M9 straps run under the bump columns, so each pad lands on straps of its rail, and sign-off feeds every bump at points along those straps. The estimate at 50 um is 1.7% against the 2.5% budget, which leaves room for about 45% more power density than the 2.1 W/mm2 assumed. The partition's own drop is in its 0.5% budget.

Area
----

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Sized from synthesis
   * - flops per partition
     - about 4,200 as SDFHx1 at 0.3645 um2, 1,530 um2
     - 7,129
   * - other cells per partition
     - about 20,000 at 0.08 um2, 1,600 um2
     - 31,163
   * - partition cell area
     - about 3,100 um2
     - 5,364 um2 after the scan swap
   * - partition core at 58% utilization
     - 5,400 um2 (for example 87 x 62 um on a 93 um pitch)
     - 9,277 um2 (106.704 x 86.94 um on a 112.704 um pitch)
   * - top's standard cells
     - about 2,200 um2
     - 2,905 um2 (14,180 cells at synthesis, then scan swap, taps and repair)
   * - SRAMs
     - 16 x 702 um2 (16.72 x 42 um) plus 281 and 234 um2, 11,750 um2 in all
     - the same
   * - partition footprints
     - 4 x 5,400 um2
     - 4 x 9,392 um2 (106.704 x 88.02 um die)
   * - top core at 53% utilization
     - about 67,000 um2 (for example 366 x 183 um, about 2:1)
     - 98,610 um2 (444.852 x 221.67 um, in a 444.852 x 222.75 um die, 2.0:1)

Utilization is measured by a project script. For a partition it is standard-cell area over core area. For the top it is standard cells, SRAMs and partition footprints over the top's core area, as ``report_design_area`` counts it. The partition sizes in the last column come from a synthesis of 38,292 cells, and the floorplan description gives the derivation. The four partitions and three 6 um channels fill the 444.852 um south edge, and each partition's bank row (two mirrored pairs with a 10 um channel between their pin edges, 96.8 um wide) fits within its 106.704 um width. The outline is fixed from measured area at RTL freeze.

Utilization measure
~~~~~~~~~~~~~~~~~~~

The targets of 58% and 53% are floorplan utilization. They are measured on the frozen netlist after the scan swap, as placement receives it (the ``5_scan`` database of each build), so no clock-tree, repair or hold cell counts. Taps, fill and decap are left out, and at the top the SRAMs and partition footprints count with the standard cells. A level fails when this figure is more than 0.5 points over its target. The tolerance covers the rounding of the core height to whole rows, since one row is 0.31 points of a partition's core and 0.12 points of the top's. The routed utilization is reported beside it for information.

RTL freeze
----------

The RTL of both levels is frozen at commit 28b2342, the release of a tag once its flag has left at the pins. From then on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it gives that reason. Commit dc3c40d moves the combine unit's address compare of a following word one register stage earlier, because the partition's sign-off setup report of run P7 at SS shows that compare and the sum select behind it missing setup by 13.7 ps.

The outline is fixed from the frozen design. The partition synthesizes to 36,599 cells and 4,731.0 um2 with 7,134 flops, and the scan swap adds 7,134 x 0.0729 = 520.1 um2. The 5,251 um2 of cells fill the 106.704 x 86.94 um core to 56.6% before repair. Placed with repair, the same core measured 57.4% (run P6), within the floorplan check's band around the 58% target, so the partition keeps its 106.704 x 88.020 um die (9,392.1 um2). The top keeps its 444.852 x 222.750 um die (99,090.8 um2), which its four partitions and three channels along the south edge fix in width, and at which the placed top measured 52.7% against the target of 53% (run T2). Both die areas stand as goals on ``die_area_um2`` in the sign-off configurations.

Targets
-------

The targets below are those not already derived above.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup
     - SS (0.63 V, 100 C), 5% OCV
   * - hold
     - SS, TT and FF, 5% OCV
   * - uncertainty
     - setup 3% of the period, hold 8 ps
   * - port budgets
     - 350 ps on port buses, 445 ps on crossbar buses and the flag bus, 4 ns on the register port
   * - hold buffers
     - under 8% of standard-cell area in each partition, under 10% at the top
   * - SLVT
     - at most 28% of cells at each level
   * - channels between partitions
     - at most 12 um

Figures that rest on the SRAMs' timing are estimates, because the macros have only a typical view and their arcs carry a 10% derate in sign-off.
