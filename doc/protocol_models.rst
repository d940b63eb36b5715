Protocol models
===============

The ordering and replay rules of the dispatch and flag protocol are checked with two small Murphi models before the slot allocator and the flag sequencer are written. Both are checked with rumur, an explicit-state model checker, from ``make model``. The first model follows whole messages through the ports, the slot allocator, the crossbar and the flag sequencer, with both kinds of reset. The second follows the slot allocator's grant pipeline cycle by cycle. A message or a pulse that a state does not expect is an error in both.

Running the models
------------------

``make -f model/model.mk model`` (the top Makefile includes the fragment) writes each model to ``build/model``, generates its verifier, compiles it with ``-std=c11 -O2 -mcx16`` and runs it on two threads. The two plain runs must find no error. Each variant (listed below) changes one constant, and must find an error, so that we know the check it aims at can fire. The target fails if any run gives the other result. It is not part of CI because it takes about three minutes.

Message model
-------------

``model/dispatch_messages.m`` has two ports, two keys, messages of one or two data flits, three order tags and one request credit per port. Each port has a staging queue of two headers, a list of messages whose header is on the crossbar, and a crossbar queue of three data flits that can be written at the destination any time after they are accepted. A write and its ``x{i}_disp_done`` pulse happen together, in acceptance order per port. The slot allocator grants one request at a time, from either port, and stops at three outstanding tags. The flag sequencer releases the oldest tag once it is done. The receiver is a shadow record per tag of the header length and the data writes seen.

Port reset follows the flush rules in the interface specification, section "Port reset alone". Core reset clears every core unit and the crossbar's side of the buses in one step.

The checks are these.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A granted tag is free in the order table, and no outstanding message of the same key holds the granted slot.
   * - data
     - At a flag, the receiver has seen every data write of the message (none if its header never reached the crossbar), and no data flit of that tag is still in the crossbar. A write to a released tag is an error.
   * - order
     - Flags of one key arrive in seq order, and each flag once.
   * - unexpected
     - A done pulse with no flit outstanding, a done pulse counted against another message, a grant with no message waiting, a grant of a flushed request taken by a new message, and a done report for a free or already done tag.
   * - deadlock
     - A rule can stop new headers and resets for good. After that every rule removes work, so the verifier is built with stuck deadlock detection and an idle rule, and any state that is neither idle nor able to move is reported.

Seq values are kept relative to the next seq that the receiver expects for the key. Every flag release shifts the key's values down by one. The checks only compare seq values, so this loses nothing and keeps the model from multiplying its states by every seq offset. The slot is seq modulo ``RING``, which holds because the model has no table writes.

Grant pipeline model
--------------------

``model/grant_pipeline.m`` fires one rule per ``core_clk`` cycle, whose inputs are a request pulse from each port (or none) and a flag release. Register-port accesses (TCMD read, TCMD write, INIT) and core reset are separate rules that fire between cycles, since they arrive from the cfg_clk handshake at any core cycle.

Each cycle is modelled as the plan's latency table gives it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *c*
     - Arbitration. A pending register access or initialization write wins, otherwise round-robin over the port queues. The table address is captured at the end of the cycle.
   * - *c* + 1
     - Table read, data registered.
   * - *c* + 2
     - Key compare with the last two writers, the newer match replacing the table data, increment, grant registered and table written at the end of the cycle.
   * - *c* + 3
     - Grant at the partition's input register, credit returned.

A request pulse registered at the partition edge is written to the port's queue and can be arbitrated in the same cycle, as the one-cycle arbitration step in the latency table needs. A read and a write of one entry at the same edge return the old data. The forward registers shift every cycle, and a TCMD read or an idle cycle shifts in an empty entry. The model has two ports, two keys, two credits per port, two order tags and a slot index and seq carried as one counter modulo 3. Initialization writes both entries. The table keeps its contents through a core reset, and the model starts from every non-zero content to stand for that unknown data.

The checks are these.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - assignment
     - A reference table is updated in grant order. Every grant equals the reference value for its key and advances it by one, a TCMD write sets it, and a TCMD read must return it.
   * - ownership
     - A grant never takes an order tag that is still owned.
   * - no loss or repeat
     - Each request a partition still waits for is in exactly one place (the port queue, a pipeline stage or the grant register), checked as an invariant in every state.
   * - order
     - Each grant matches the oldest request that its partition waits for, and a grant with none waiting is an error.

Run figures
-----------

These are the figures of the last run of ``make -f model/model.mk model`` (rumur 2025.02.02, two threads). The figures of a variant change a little from run to run, because the two threads race to the first error.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Seconds
   * - messages
     - no error
     - 5,069,778
     - 24,519,321
     - 55
   * - pipeline
     - no error
     - 8,366,690
     - 68,334,054
     - 101
   * - messages, variant 1
     - flag before every data write of its slot
     - 745
     - 1,562
     - 0
   * - messages, variant 2
     - grant with no message waiting
     - 160
     - 332
     - 0
   * - messages, variant 3
     - data written to a slot after its flag
     - 506
     - 1,005
     - 0
   * - messages, ``RING`` = 2
     - slot granted while still owned
     - 464
     - 968
     - 0
   * - pipeline, variant 1
     - grant misses an earlier assignment to its key
     - 2,846
     - 7,403
     - 0
   * - pipeline, variant 2
     - grant misses an earlier assignment to its key
     - 11,375
     - 27,806
     - 0
   * - pipeline, variant 3
     - order tag granted while still owned
     - 19,412
     - 47,383
     - 0

Findings
--------

The correct rules pass both models. The checker found the cases below, each of which should become a testbench test. The first two are gaps in the plan or the interface specification, and the others show what the review's fixes prevent.

Order-table stop must count grants in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan says that the allocator stops granting with 64 entries outstanding. If that count only holds tags already granted, two grants that are still in the pipeline are not in it, so the order table is over-allocated and a tag is reused while its flag is outstanding (pipeline variant 3). The full-size case runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - 63 tags outstanding. Ports 0 and 1 have one request each.
   * - 1
     - Port 0's request is arbitrated, since the count reads 63.
   * - 2
     - Port 1's request is arbitrated, since the count still reads 63.
   * - 3
     - Port 0's grant takes tag *h* + 63 (where *h* is the oldest tag) and the count becomes 64.
   * - 4
     - Port 1's grant takes tag *h* + 64, which is *h* itself and is still outstanding.

We take the stop at arbitration, against the tags granted plus the grants in the two stages after arbitration. A release is seen by the arbiter in the cycle after it. Register accesses and initialization writes claim no tag and are never held by this stop, so a TCMD access completes even when a stalled crossbar holds all 64 tags. The test fills the order table to 63 with the crossbar's done pulses held back and then sends same-cycle headers on two ports, checking that the second is granted only after a flag leaves.

A ring smaller than the outstanding messages of one key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification allows a ring of 1 to 4,096 slots and up to 64 outstanding messages. When one key has more outstanding messages than its ring has slots, two messages hold one slot. With ``RING`` = 2 the model finds it at once: headers for key 1 from port 1, port 0 and port 1 are granted seq 0, 1 and 2, and the third is given slot 0 while the first still holds it. At full size a RING value of 5 or less (32 slots or fewer) allows this. The engine has no way to prevent it, so the interface specification (section Slot and sequence assignment) states that software must keep the outstanding messages of a key at or below the ring size, or set RING to 6 or more. The test sets RING to 1, holds the done pulses back, and checks that two messages of one key both carry slot 0 and that their flags leave in seq order.

Checks of the review's fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant undoes one rule and gives a short counterexample.

- Message variant 1 (a message fully sent when its port is reset). Port 0 sends a header and its single data flit, which the crossbar accepts but has not yet written. Port 0 is reset, and the variant reports the tag done at once. The flag leaves and the receiver sees it before the data write. With the rule in place the flag waits for the last done pulse.
- Message variant 2 (a flush ending with a grant owed). Port 0 takes a header and makes a request. Port 0 is reset before the grant. The flush has nothing on the crossbar and ends at once in the variant. The owed grant then reaches a port with no message, or the first message after the flush takes it, and that message's flag follows a stale tag. With the rule in place the flush ends only after the grant has been reported with the error bit.
- Message variant 3 (a core reset that leaves the crossbar's flits). Port 0's data flit is accepted and the core is reset. The variant keeps the flit in the crossbar, which writes it after the reset to a slot that is now free, with a done pulse that no message expects. This is why the interface specification requires the crossbar to discard the engine's partial messages and done pulses at core reset.
- Pipeline variant 1 (forward from the last result only). After a core reset the initialization writes of key 0 and key 1 are arbitrated in cycles 1 and 2, and port 0's request for key 0 in cycle 3. That grant's read lands on the edge of key 0's write and returns the old entry (1). In cycle 5 the last result is key 1's, so the variant keeps the stale 1, where the grant must be given 0. The same happens to two grants of one key two cycles apart.
- Pipeline variant 2 (older match wins). The initialization write of key 1 is arbitrated in cycle 2, and grants of key 1 from port 0 and port 1 in cycles 3 and 4. In cycle 6 the second grant matches both forward registers, and the older one (the write of 0) gives it 0, the value that the first grant already had.

Decisions
---------

These readings of the plan and the interface specification are built into the models and should be followed in the RTL.

- A message whose header reached the crossbar but none or only some of its data flits did is treated as started. It is completed with zero data flits, and its flag leaves with the error bit after its last done pulse.
- A port in flush reports every grant that reaches it with the error bit, and the flush ends only when the port has no request left to be granted and no done pulse left to come.
- A TCMD write enters the forward registers with the written value, and the next grant of that key is given exactly that value. A TCMD read reads through the forward but writes nothing, and shifts an empty entry into the forward registers.
- The grant step compares with the results of the two cycles before it, not with the last two grants by count.
- Initialization writes enter the pipeline like TCMD writes, and no grant is arbitrated while any remain. The first grant after them reads through the forward.
- The receiver knows of a core reset and starts each key again from seq 0.

What the models leave out
-------------------------

- The message model has one request credit per port. With two credits it had not finished within five minutes. Credits matter there only as a count of grants owed to a port, and one owed grant is enough for the flush case. The pipeline model has two credits per port, not four. Four credits gave more than 100 million states.
- The pipeline model has two order tags and carries index and seq as one counter modulo 3. A TCMD write always writes the value 2.
- The message model is not cycle accurate. A grant reaches its partition in the same step, a write and its done pulse happen together, and a port's done reports during a flush are taken at once rather than one per cycle. The flag bus is ready whenever a flag is waiting.
- The link-layer side is left out: message framing across a core reset, FIFO crossings, and data flits arriving with gaps (a gap looks like a crossbar that has not yet accepted the flit).
- The ring size is fixed, so a RING write under traffic and the index mask are not checked.
- The pipeline model checks that no request is lost or repeated by the invariant above, not by a liveness property. Round-robin fairness and the bound of three grants to other ports ahead of a waiting port are not checked. Deadlock is checked only in the message model.
- Combine, the accumulator banks and the register port's handshake are outside both models.
