Top-level units
===============

``txe_top`` holds the four port partitions (``u_port0`` to ``u_port3``) and four units of its own: the slot allocator ``u_slot``, the flag sequencer ``u_flag``, the accumulator banks ``u_acc0`` to ``u_acc3`` and the register port ``u_regs``. All of them run on ``core_clk`` except the front end of the register port, which runs on ``cfg_clk``. Ports, formats and registers are given in the interface specification, and the partition ports and the accumulator timing in the partition interface. This document describes how the units do it.

Resets and control
------------------

``core_rst_n`` and ``cfg_rst_n`` each pass a ``txe_reset_sync`` at the top. The synchronized core reset is registered once more, in one flop per partition and one for the top units, so every core flop at both levels leaves reset on the same edge. ``port_rst_n{i}`` goes straight to partition *i*, which synchronizes it itself.

The control inputs of each partition come from their own register per partition. ``ctl_run`` is 0 from core reset until the table initialization has ended, and again during an initialization started through INIT.

Every path between a partition and the top runs flop to flop. The top registers every partition output that it uses (slot requests, done reports and events in the unit that takes them, accumulator accesses in ``u_acc``), and every output to a partition comes from a flop (the grant register of ``u_slot``, the read register of ``u_acc``, the control registers).

Scan chain *k* of partition *i* runs from ``scan_in[3i+k]`` to ``scan_out[3i+k]``. ``scan_out[15:12]`` are tied low until the top's own chains are stitched in the layout.

Slot allocator
--------------

Requests arrive as one-cycle pulses with a 7-bit key. Each is registered at the top and then either goes straight into arbitration, if its port's queue is empty, or into the queue. Each port has a four-entry queue. Because a partition holds four credits, the input register and the queue never hold more than four requests of one port, and an assertion checks that the queue never overflows.

Arbitration picks one access per cycle. A pending initialization write comes first, then a pending register-port table access, then the ports in round-robin order starting after the last port granted. A port is not granted while 64 tags are in use. A waiting port is therefore granted after at most three grants to other ports, and a register access waits at most for a running initialization.

The slot table is one ``fakeregfile_128x64``. Entry *k* holds the next index of key *k* in bits 43:32 and its next sequence number in bits 31:0, and bits 63:44 are written as zero.

Grant pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - arbitration, key on the table read address, tag claimed
   * - 1
     - table read, data registered and incremented, key compared with the two accesses ahead
   * - 2
     - grant step: select, mask, table write, grant and forward registers loaded
   * - 3
     - grant on ``slot_gnt_*`` and at ``u_flag``

The grant step selects one of three sources: the newest forward register, the older forward register or the registered table data. The newer matching source wins. For a grant the issued index is the source index AND the ring mask, and the stored index becomes (index + 1) AND the mask, which is the same as masking the incremented value. The sequence number is issued as it is and stored plus one. The write is driven onto the table pins from the grant step, so it lands at the edge that ends cycle 2, two edges after its read.

The key compares are made in cycle 1 against the two accesses ahead, which will be the two forward registers in cycle 2, and the table data's increment is made as the data is registered. The grant step then starts from flops only. Its logic is a three-way select, one 32-bit increment of the newest forward register (needed when the same key comes in the next cycle), the mask and the operation select.

Example, key 5 requested by ports 0, 1 and 2 in the same cycle, key 9 by port 3, table entry 5 holding index 7 and seq 100:

.. list-table::
   :header-rows: 1

   * - Grant
     - Arbitrated
     - Table read returns
     - Source taken
     - Issued
     - Stored
   * - A, port 0, key 5
     - 10
     - 7, 100
     - table
     - 7, 100
     - 8, 101 (write at end of 12)
   * - B, port 1, key 5
     - 11
     - 7, 100 (old)
     - forward of A
     - 8, 101
     - 9, 102 (end of 13)
   * - C, port 2, key 5
     - 12
     - 7, 100 (read and write of A in one cycle)
     - forward of B, newer than A
     - 9, 102
     - 10, 103 (end of 14)
   * - D, port 3, key 9
     - 13
     - entry 9
     - table
     - entry 9
     -
   * - E, port 0, key 5
     - 14
     - 9, 102 (A and B written)
     - forward of C, two ahead
     - 10, 103
     - 11, 104

A read in cycle 15 or later finds C's write in the table, so two forward registers cover every case.

Register-port access and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Initialization and TCMD accesses enter the pipeline as a fifth requester and use the same select. A TCMD read returns the selected source unchanged, and its forward register holds that value. A TCMD write and an initialization write store their own value and become the forward source for the next two accesses. A grant of the same key one cycle after a TCMD write takes the written value from the newest forward register, and one two cycles after takes it from the older one. A grant arbitrated before the TCMD writes its entry one cycle before the TCMD does, so the TCMD value stands. This is the outcome given in the interface specification under "Where requests meet".

Initialization writes keys 0 to 127 in 128 consecutive cycles after every core reset and after a write of 1 to INIT. Grants arbitrated before it are already in the pipeline and write their entries before the initialization reaches them. INIT then reads busy, and ``ctl_run`` is low.

The ring mask is decoded from RING into a register, so a RING write reaches the grant step two cycles after ``u_regs`` changes it.

Tags
~~~~

Each grant claims the next tag (grant count modulo 64) at arbitration. ``u_slot`` counts the tags in use from its own claims and the release pulses of ``u_flag`` (one per flag taken on ``xf``). Claiming at arbitration counts the grants still in the pipeline, so the 65th grant cannot start. The grant register drives a valid per port, and the index, sequence number and tag go to all four partitions.

Timing
~~~~~~

A unit synthesis of ``u_slot`` alone (Yosys with the ORFS speed script, RVT and LVT at SS, flops replaced by SDFHx1, then OpenROAD repair with no placement and no wire load) gave the numbers below. They are estimates and leave out wire delay and the 10% macro derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Slack at 888 ps
   * - ``s2_op`` through the select to a forward register
     - 658 ps
     - +142 ps
   * - the same to ``wdata_in`` of the table
     - 659 ps
     - +152 ps
   * - table ``rdata_out`` through the increment to ``s2_seq_inc``
     - 539 ps
     - +282 ps

Before repair the worst slack was -104 ps, all of it on unbuffered fanout of the operation and select flops.

Flag sequencer
--------------

Each grant writes its flag message (sequence number, index and key, in the flag bus layout) into the ``fakeregfile_64x64`` order table at its tag, and its port into a flop per tag. A done report sets the tag's done bit, and its error bit if the report carries one. Reports of all four partitions are registered and taken in the same cycle.

A read pointer walks the tags in grant order. When the done bit of the tag under the pointer is set and the output queue has room, the entry is read, the done and error bits are cleared and the pointer moves on. The read data arrives one cycle later and enters a three-entry queue together with the port and error bits. The head of the queue drives the flag bus slice ``u_flag_slice`` from flops. Room is counted with the read in flight and without the current cycle's pop, so the slice's ready only reaches the queue and never the table, and three entries are what one flag per cycle needs with that rule. Every next value of the queue, its count and OUTSTANDING is formed both with and without a pop, and the ready only selects between them at the flops.

``u_flag_slice`` is a two-entry register slice with registered ready on both sides, placed at the ``xf`` pins on the south edge, 140 um from the flag sequencer in the north strip. It drives ``xf_valid`` and ``xf_data`` and is the only logic that ``xf_ready`` reaches, so a flag leaves one cycle after the queue releases it, and one flag per cycle still passes while ``xf_ready`` is high. The slice returns a registered pulse for each flag sent, and that pulse is the release that ``u_slot`` and OUTSTANDING count.

OUTSTANDING counts grants written minus flags taken on ``xf``. A tag is reused only after its flag has left, so a new grant never overwrites an entry that is still to be read.

Accumulator banks
-----------------

Each ``u_acc`` holds the four ``fakeram_256x64`` banks of one partition. Bank *k* is driven from slice *k* of the partition's ``acc_*`` bus.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Access
   * - *t*
     - access in the partition's output register
   * - *t* + 1
     - access in the top's input register, on the bank pins, captured at the end of the cycle
   * - *t* + 2
     - read data on ``rd_out``, captured by the top's output register
   * - *t* + 3
     - read data on ``acc_rdata``, captured by the partition's input register
   * - *t* + 4
     - read data in the combine unit

The output register loads every cycle because the bank holds ``rd_out`` between reads. A bank takes one access per cycle through a single ``ce``/``we`` pair, so it cannot be given a read and a write together. The assertion in ``txe_acc`` checks that a write enable never comes without its access enable, which would be a lost write.

Register port
-------------

The front end (``txe_cfg_front``, on ``cfg_clk``) waits in IDLE for ``cfg_req``. It then captures ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` into held registers, flips its request toggle and waits. When the acknowledge toggle from the core equals the request toggle, it captures the core's read data, raises ``cfg_ack`` and lowers it again after ``cfg_req`` falls.

The core side synchronizes the request toggle with ``txe_sync``. A toggle that differs from the last one seen starts an access. The held bus is captured in that cycle, the access is executed in the next, and the acknowledge toggle follows. A TCMD with value 1 or 2 starts a table access in ``u_slot``, and its acknowledge waits for the result. Read data is held in a core register until the next read.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Kind
   * - ``req_toggle``
     - cfg to core
     - two-flop synchronizer
   * - ``held_write``, ``held_addr``, ``held_wdata``
     - cfg to core
     - qualified by ``req_toggle``, held stable from before the toggle until the acknowledge
   * - ``ack_toggle``
     - core to cfg
     - two-flop synchronizer and one more register
   * - ``core_rdata``
     - core to cfg
     - qualified by ``ack_toggle``, held stable until the next read, through a core reset too
   * - ``core_up``
     - core to cfg
     - two-flop synchronizer
   * - synchronized ``cfg_rst_n``
     - cfg to core
     - two-flop synchronizer

Register-port resets
~~~~~~~~~~~~~~~~~~~~

A cfg reset clears the front end, and both of its toggles restart at 0. The synchronized cfg reset is carried into the core side, which then holds its seen toggle and its acknowledge toggle at 0 and takes no request. The front end's toggle only changes one ``cfg_clk`` edge after its reset is asserted, so the core stops looking before the change can reach it. An access already taken by the core completes but is not acknowledged. A write cut by a cfg reset therefore takes effect or does not, and a cut read is dropped.

``core_up`` rises when the first initialization after a core reset ends, and falls with core reset. While the front end sees it low, it forces its request toggle to 0, issues nothing and gives up a request that is waiting. Such a request is issued again once ``core_up`` returns, so a request made during a core reset or the initialization is acknowledged after it. The acknowledge toggle and ``core_up`` fall on the same core edge. The extra register on the toggle makes the front end see ``core_up`` fall first, so a toggle cleared by core reset never completes a request.

The held registers on both sides have no reset, because the other side may be reading them when a reset comes. A read that the core finished just before a core reset is still acknowledged while the front end sees ``core_up`` high, and it captures ``core_rdata`` at that point, up to two ``cfg_clk`` edges after the reset has reached the core. ``core_rdata`` therefore keeps the old core's answer through the reset, and the read returns the value that the register held before it. In the same way a cfg reset leaves ``held_write``, ``held_addr`` and ``held_wdata`` unchanged while the core may still be capturing them.

These rules rest on two margins. The core is not up for at least 138 core cycles (10 of reset and 128 of initialization), which covers the three ``cfg_clk`` cycles the front end needs to see it. A cfg reset lasts at least four ``cfg_clk`` cycles, far longer than any core access.

SRAM pins
---------

The wrappers (``txe_ram_sp256x64``, ``txe_rf_128x64``, ``txe_rf_64x64``) place the macro by its LEF name, and synthesis keeps it as a black box. The simulation models in ``rtl/macros`` have the LEF pin names.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Use
   * - ``fakeram_256x64``
     - ``clk``
     - ``core_clk``
   * -
     - ``ce_in``
     - 1 for an access. When it is 0, ``rd_out`` keeps its value.
   * -
     - ``we_in``
     - 1 for a write, 0 for a read. A write replaces the word and leaves ``rd_out`` unchanged.
   * -
     - ``addr_in[7:0]``, ``wd_in[63:0]``
     - row and write word
   * -
     - ``rd_out[63:0]``
     - read word, registered in the macro, valid after the edge that sampled the address (218 ps)
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - ``rclk``, ``wclk``
     - both on ``core_clk``
   * -
     - ``ren_in``, ``raddr_in``
     - 1 reads the entry. When it is 0, ``rdata_out`` keeps its value.
   * -
     - ``wen_in``, ``waddr_in``, ``wdata_in``
     - 1 writes the entry at the edge
   * -
     - ``wmask_in[63:0]``
     - a 1 bit writes that bit. The wrappers tie it to all ones.
   * -
     - ``rdata_out[63:0]``
     - registered read word. A read and a write of one entry at the same edge return the old word.

Unit benches
------------

The benches in ``tests/unit/top`` run on Verilator (``make -C tests/unit/top``). Each one checks against its own model and prints PASS only when every check held.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cases
   * - ``tb_slot_alloc``
     - initialization length, same key back to back from one port and from all ports, same key two and three apart, all ports on three keys, TCMD reads and writes under same-key traffic, INIT under traffic, ring changes under traffic, 64 tags outstanding. Every grant is checked against a behavioural table, and every grant step against it for stale data.
   * - ``tb_flag_seq``
     - done reports in reverse and random order, four in one cycle, random ``xf_ready`` stalls, release of 64 done tags back to back, valid and data held while stalled, OUTSTANDING
   * - ``tb_regs``
     - first access during initialization, every register and its reset value, RING clamping, TCMD, INIT, STATUS set and clear, counters, unmapped addresses, cfg reset in 60 phases of a write and 40 of a TCMD, core reset during a request
   * - ``tb_acc``
     - random reads and writes on four banks, read data checked at cycle *t* + 3
