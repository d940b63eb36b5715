Dispatch path and port flush
============================

This unit is everything in ``txe_port`` apart from the combine unit. It takes dispatch and return flits at the port edge, carries them to ``core_clk`` through two asynchronous FIFOs, stages dispatch messages until their slot grants arrive, sends them on ``x_disp`` and reports each tag to the flag sequencer once the crossbar has written every data flit. It also owns the open and close handshake between the two clocks, which is how a port reset flushes the core side and how a core reset stops the port side.

The partition ports are listed in the Partition interface. The modules are these.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``txe_port``
     - Clock
     - Contents
   * - ``txe_port_frame``
     - ``u_disp_frame``, ``u_ret_frame``
     - ``port_clk``
     - ready register, input register, message framing, FIFO write
   * - ``txe_flush_port``
     - ``u_flush_port``
     - ``port_clk``
     - port reset synchronizer, port half of the handshake, ``ctl_run`` synchronizer
   * - ``txe_afifo``
     - ``u_disp_fifo``, ``u_ret_fifo``
     - both
     - 8 x 128 storage, Gray pointers and their synchronizers
   * - ``txe_flush_ctrl``
     - ``u_flush_ctrl``
     - ``core_clk``
     - core half of the handshake, flush state, reopen guard
   * - ``txe_disp_stage``
     - ``u_stage``
     - ``core_clk``
     - core framing, 8-flit staging buffer, key queue, credits, request register
   * - ``txe_disp_grant``
     - ``u_grant``
     - ``core_clk``
     - grant input register and 4-entry grant queue
   * - ``txe_disp_out``
     - ``u_out``
     - ``core_clk``
     - header fill-in, output and skid registers, zero fill, events
   * - ``txe_disp_track``
     - ``u_track``
     - ``core_clk``
     - done register, 16-entry tracking queue, flag report register
   * - ``txe_disp_queue``
     - ``u_ret_buffer``, and inside ``u_stage``
     - ``core_clk``
     - small first-word-fall-through queue. As ``u_ret_buffer`` it holds two return flits between the return FIFO and the combine unit.

The control inputs ``ctl_disp_enable``, ``ctl_comb_enable`` and ``ctl_run`` are registered once in ``txe_port``, and so are the combine events and ``evt_flush``. Every other registered partition port has its flop in the module that uses it. The scan inputs drive nothing and ``scan_out`` is tied low until the chains are stitched.

Boundary registers
~~~~~~~~~~~~~~~~~~

The top keeps 75% of the period for a path that crosses the partition boundary, and the crossbar ports keep little more inside (Timing constraints, section Port budgets in the partition). We therefore hold every port to a few rules:

- An input on one of the inner ports goes straight into one flop. The grant fields (``slot_gnt_index``, ``slot_gnt_seq``, ``slot_gnt_tag``) load every cycle and are read only while the registered ``slot_gnt_valid`` is high, so ``slot_gnt_valid`` drives a single flop.
- ``p_disp_valid`` and ``p_ret_valid`` drive only the valid bit of the input register and the ready decision, because the data half of the input register loads every cycle.
- A ready input only picks between values that are already computed. ``x_disp_ready`` selects between the output and skid registers of ``u_out``, and ``x_ret_ready`` selects the next state of the combine output stage (see the combine unit).
- Every output port is driven by a flop that drives nothing else inside the partition. Where the logic also reads the value, the port gets its own copy (``x_disp_valid``, ``x_ret_valid``, ``p_disp_ready``, ``p_ret_ready``). Both flops carry ``(* keep *)``, because Yosys merges two flops with the same input. A port value that holds between transfers (``slot_req_key``, ``flag_done_tag``, ``flag_done_error``) is held in an internal flop, and the port copy loads the next value every cycle, so the port flop has no hold mux on its output either.
- ASAP7 flops only have a QN output. The data ports of the inner group (``slot_req_key``, ``flag_done_tag``, ``flag_done_error``, ``acc_addr``, ``acc_wdata``) are stored inverted, so they are driven straight from QN with no inverter. The valid, enable and event ports keep their polarity, so that a simulation that starts every flop at zero sees no transfer before the reset.

None of this changes a value or a cycle at the ports.

Port side
---------

A flit is accepted when ``p_disp_valid`` and the registered ``p_disp_ready`` are both high. It is captured in the input register at that edge (the data half of that register loads every edge, and only the valid bit depends on the acceptance) and written into the FIFO at the next edge, with no condition other than the framing. Ready is computed one flit ahead, so no skid buffer is needed. With *L* the FIFO level seen by the write side (write pointer less the synchronized read pointer), ready for the next cycle is

   ready = open and run and (*L* + input register full + flit accepted now < 8)

where ``open`` is the port half of the handshake below and ``run`` is ``ctl_run`` synchronized into ``port_clk``. At one flit per port clock and with the core reading at once, ready stays high (the measured rate is under Verification). A port reset takes ready low within three port cycles, two for the reset synchronizer and one for the ready register.

The framing counter holds the data flits still to come in the current message and is loaded from the length field of each header (bits 3:0 in both directions). It is cleared only by the port reset.

.. list-table::
   :header-rows: 1

   * - Flit in the input register
     - Written into the FIFO
     - Counter after it
   * - header, length 0
     - no
     - 0, so the next flit is a header
   * - header, length *n*
     - yes
     - *n*
   * - data flit, message not cut
     - yes
     - one less
   * - data flit, message cut
     - no
     - one less

A message is cut when the port half closes (``open`` falls) while the counter is not zero. Its remaining flits are then accepted and dropped, and the cut mark clears with the counter. For example, if a core reset arrives after the header and two of five data flits, the other three are taken from the link layer once ready returns and are not written, and the next flit is parsed as a header.

Clock crossing
--------------

Each FIFO keeps a 4-bit binary and Gray pointer per side. The Gray pointer crosses through a ``txe_sync`` of four bits, the read side is first-word fall-through, and empty is a compare of the two Gray values. The write-side level uses the synchronized read pointer converted back to binary.

Reset hazard
~~~~~~~~~~~~

A pointer that is cleared by its own reset while the other side runs changes several bits at once, and the far synchronizer can show a value that never existed. To avoid this, neither pointer is cleared by a reset. Each is cleared by its clear input, which is asserted only while the other side is known not to use it. The synchronizers of the pointers take their own side's reset, and the synchronizer that brings ``core_open`` to the port side takes no reset at all, because a port reset that forced it to "closed" would clear the write pointer while the core may still be reading.

The two halves of the handshake work as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``core_open``
     - ``u_flush_ctrl``, port side through ``txe_sync``
     - the core reads both FIFOs. While it is low both read pointers are held at zero.
   * - ``port_live``
     - ``u_flush_port``, core side through ``txe_sync``
     - the port is out of reset and has seen the core closed since its last reset
   * - ``wr_clear``
     - ``u_flush_port``, both FIFOs
     - synchronized ``core_open`` is low, so both write pointers are held at zero
   * - port ``open``
     - ``u_flush_port``, both framing modules
     - writes allowed. Set when synchronized ``core_open`` is high, ``port_live`` is high and both synchronized read pointers are zero. Cleared when synchronized ``core_open`` falls or the port is reset.

The core half is a small state machine in ``u_flush_ctrl``.

.. list-table::
   :header-rows: 1

   * - State
     - ``core_open``
     - Leaves when
   * - closed (reset state)
     - 0
     - synchronized ``port_live`` has been high for two cycles, no flush is running, both synchronized write pointers are zero, and the FIFOs have been closed for 16 cycles. Then it opens.
   * - open
     - 1
     - synchronized ``port_live`` falls. Then it closes, and the flush starts.

The rules that follow from this are the ones that keep the pointers safe.

#. A write pointer moves in single Gray steps, except when it is cleared, and it is cleared only while the core side is closed.
#. The core opens only once it sees both write pointers at zero. A synchronized pointer that reads zero is final, since the writer is stopped and a mixture of old and new bits is zero only when every bit has changed.
#. The port writes only once it sees both read pointers at zero after the core opened.
#. After a port reset, ``port_live`` stays low until the port has seen the core closed. The core therefore always sees the reset, and closes, before the write pointers are cleared. A port reset of the minimum length (8 port cycles) is always seen by the core synchronizer.
#. The 16-cycle reopen guard covers a core that closes again right after it opened (a core reset in the first cycles after a reopen). The port may then see the open late or not at all, and the guard gives it time to see the close and return its cleared pointer. With resets of their minimum length, rule 2 alone already covers this case, so the guard is a margin and not a requirement.

A core reset alone closes the core half at once. The port sees ``core_open`` low within three port cycles, stops writing, drops ready and clears its write pointers. Flits written in those cycles are lost with the rest of the FIFO contents, and the framing marks a message in progress as cut. After the reset the core waits 16 cycles and for both write pointers at zero, and then opens. Ready on the port also waits for ``ctl_run``, which stays low for the 128 cycles of table initialization.

Core side
---------

Header through an idle engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row ends at a register. The slot allocator rows are the top's pipeline, and the rest are this unit.

.. list-table::
   :header-rows: 1

   * - Step
     - Register
   * - port edge accepts the header
     - input register in ``u_disp_frame``
   * - next port edge
     - FIFO entry and write pointer
   * - two core edges
     - ``u_wr_ptr_sync``
   * - FIFO read, core framing, staging write, request decision
     - staging entry and ``slot_req_valid`` in ``u_stage``
   * - request input register, arbitration, table read, key compare and increment (four core cycles)
     - slot allocator in the top
   * - grant arrives
     - grant input register in ``u_grant``
   * - header with slot, seq and tag filled in
     - output register in ``u_out``, on ``x_disp``

The grant is taken straight from the input register when the grant queue is empty, so the header reaches ``x_disp`` in the cycle after its grant. The unit bench measures at most 9.10 core cycles from the accepting port edge to the register that drives ``x_disp_valid``, over 40 headers at different clock phases. Its slot allocator model grants after a fixed delay and leaves out the top's request input register, and in simulation the synchronizer never loses an edge to its setup window. The latency of the whole engine, with both, is derived in the Design specification, section Latency.

Data flits follow their header one per core cycle when they are in staging. The output register drives ``x_disp`` and a skid register behind it takes the next flit when the output is stalled. A flit is pushed into the output stage only when the skid register is empty, so the push does not depend on ``x_disp_ready`` and the ready input only steers the last register muxes. An empty skid register follows the next flit every cycle. The push reads its own copy of the skid-valid flop (``skid_full``), because ``skid_valid`` also selects the 258 register muxes and so has a slow edge. Since staging is in order and a header waits for nothing but its grant and a tracking entry, no flit of another message can come between a header and its data.

Requests and grants
~~~~~~~~~~~~~~~~~~~

A header that is read from the FIFO makes its request in the same cycle when ``ctl_disp_enable`` is high (as registered), a credit is free and no earlier header is waiting in the key queue. Otherwise its key joins the key queue, and the queue head is sent as soon as a credit is free, one request per cycle. A credit is taken by each request and returned by each grant at the input register. Grants come back in request order. Every grant is written into the grant queue, and a grant that finds the queue empty can also be taken from the input register in the same cycle (the queue entry is then skipped), so the write enable depends only on the input register.

Staging holds 8 flits and every message has at least one data flit, so staging holds at most four headers. Each of them owns at most one key queue entry or one grant queue entry, and neither 4-entry queue can overflow.

With ``ctl_disp_enable`` low, no request leaves two cycles after the input falls. Headers already granted still leave, and traffic backs up into the FIFO and the port.

Completion
~~~~~~~~~~

When a header is pushed into the output stage, ``u_track`` allocates an entry with its tag and length. The entry cut bit is set when a zero fill flit of that message is pushed. ``x_disp_done`` is registered, and the register is held clear while ``core_rst_n`` is low, so done pulses during a core reset are ignored. Each done pulse counts against the oldest entry, because the crossbar returns them in acceptance order. When the count reaches the entry length, the tag is reported on ``flag_done_*`` with the cut bit as the error, and the entry is freed. With all 16 entries in use, no header is pushed.

A completion is reported in the cycle after the done pulse that ends it is registered, so the tag leaves the partition two core edges after the crossbar drove that pulse.

State
~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Cleared by
   * - framing counter and cut mark, per direction
     - 4 + 1 bits
     - port reset
   * - write pointers
     - 4 + 4 bits per FIFO
     - ``wr_clear``
   * - read pointers
     - 4 + 4 bits per FIFO
     - ``core_open`` low
   * - core framing counter, staging buffer, key queue
     - 4 bits, 8 x 129, 4 x 7
     - core reset, ``core_open`` low
   * - request credits
     - 3 bits, reset to 4
     - core reset
   * - grant queue
     - 4 x 50
     - core reset
   * - output stage, message counter for zero fill
     - 2 x 129, 4 bits
     - core reset
   * - tracking queue, done count
     - 16 x 11, 4 bits
     - core reset
   * - flush, open, reopen guard
     - 1, 1, 5 bits
     - core reset

Port reset flush
----------------

A port reset closes the core half as soon as synchronized ``port_live`` falls, which starts the flush and pulses ``evt_flush``. The closed FIFOs drop their contents and staging and the key queue are cleared. A flush starts only when a live port goes away, so a port still coming out of reset after a core reset starts none. During the flush these rules hold.

#. A message whose header has been pushed into the output stage keeps its tracking entry, and its tag is reported only after its last done pulse. The error bit is 0 if every data flit of the message was real, and 1 if any was replaced by zero fill. A header in the output or skid register counts as sent, since a valid flit cannot be withdrawn from ``x_disp``.
#. The data flits of that message not yet pushed into the output stage are replaced by zero flits, one per cycle, up to its length.
#. A grant in the grant queue, or one that arrives during the flush, belongs to a header that was dropped. Its tag is reported at once with the error bit set, in a cycle in which no completion is reported.
#. The flush ends when all four credits are back, the grant queue is empty, the tracking queue is empty, the output stage is empty and ``busy`` from the combine unit is low. The core half then opens as soon as the port is live again and the pointers are at zero, and the port readies rise once that open has been synchronized into ``port_clk``.
#. ``x_disp_done`` is ignored while ``core_rst_n`` is low, since a core reset also resets the crossbar side.

The return FIFO and ``u_ret_buffer`` are emptied the same way, by the closed read side, so the combine unit sees ``in_valid`` low and ``flush`` high for the whole flush. The return FIFO is read whenever ``u_ret_buffer`` has a free entry, which keeps the decode inside the combine unit out of the FIFO read pointer path and costs one cycle of return latency.

For example, take a 6-flit message whose header and two data flits have been accepted by the crossbar when the port reset is seen, with a third data flit stalled in the output register, and a second message whose header is in staging with its grant in the queue. The second tag is reported at once with error 1. The stalled flit is sent as it is, three zero flits follow, and the first tag is reported with error 1 two edges after the done pulse of the last zero flit. The readies return only after that.

Timing
------

We checked the partition with a quick synthesis run: Yosys (``read_slang``, ABC with the speed script), OpenROAD ``repair_design`` and ``repair_timing`` without placement, and OpenSTA. It used RVT cells at SS (0.63 V, 100 C), plain flops without the scan mux, ideal clocks, the ASAP7 wire RC but no wires, 3% setup uncertainty, the specification's budgets on the port and crossbar buses, and 75% of the period as external delay on the other partition ports. The table gives the worst setup slack of the paths that end in each unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Worst slack (ps)
   * - ``u_disp_frame``, ``u_ret_frame``
     - 135 each
     - 378, 309 (from the port inputs)
   * - ``u_disp_fifo``, ``u_ret_fifo``
     - 1,054 each
     - 97, 132 (read side)
   * - ``u_flush_port``, ``u_flush_ctrl``
     - 9, 10
     - 659, 112
   * - ``u_stage``
     - 1,092
     - 2
   * - ``u_grant``
     - 258
     - 60
   * - ``u_out``
     - 267
     - 21
   * - ``u_track``
     - 202
     - 55
   * - ``u_ret_buffer``
     - 260
     - 45
   * - ``u_combine``
     - 3,528
     - -391

``x_disp_ready`` to the output register has 81 ps of slack, and the output register to ``x_disp`` has 259 ps. The thinnest path of this unit starts at the skid-valid flop, which also selects the 129 output register muxes and so has a slow output, and runs through the output-stage decision, the staging room check and the FIFO read into the key queue write enable. Wires and the scan mux will take those 2 ps and more. The push decision now reads a separate low-fanout copy of the skid-valid flop for that reason. A staging buffer that refuses a flit whenever it is full, even in a cycle in which it sends one, cuts the path too, but we measured that it drops the 8-flit dispatch rate to 0.90 flits per port clock, so it is not used. The worst path of the partition is inside the FP32 adder of the combine unit.

Placed boundary timing
~~~~~~~~~~~~~~~~~~~~~~

The partition flow through detailed placement (the database that run P5 started from, SS, ideal clock, placement parasitics, LANES = 1, core 106.7 x 86.9 um) gave the figures below for the boundary rules above.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - ``x_ret_ready`` to the combine output stage
     - -13
   * - ``x_disp_ready`` to the output and skid registers
     - above 20
   * - ``slot_gnt_valid`` to its input flop
     - above 20
   * - ``acc_we``, ``slot_req_key``, ``slot_req_valid`` port flops to their pins
     - -40
   * - ``flag_done_tag``, ``flag_done_error``, ``acc_wdata``, ``acc_addr`` to their pins
     - -28 to -24
   * - worst internal path (FP32 adder alignment, ``al_sticky``)
     - -47

The remaining output paths were one flop, the wire to the pin and the port buffer. The flop was an SDFHx1, which the flow could not yet resize, and it was placed near the logic that feeds it, so about 15 fF of wire and scan link sat on its QN output (140 ps). The flow now moves these registers to their pins and lets placement repair size the scan flops (Floorplan, section Boundary registers), which brought the partition to -9.1 ps at placement in run P4.

Verification
------------

The unit testbench is in ``tests/unit/dispatch`` and runs with ``run.sh``, which first lints the partition with Verilator ``-Wall`` and then builds and runs the bench. It contains a link-layer model, a slot allocator model with a configurable grant delay, and a crossbar model with random ready and random done delays. It checks every header field against its grant, the data of every flit, message order and framing on ``x_disp``, the valid and ready rule, the credit limit, the error bit and the timing of every report, and that every message accepted after the last reset reaches the crossbar whole.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
     - Result
   * - single
     - 40 single messages through an idle engine, grant three cycles after the request register
     - pass, latency at most 9.10 core cycles
   * - back_to_back
     - 400 messages of 1 to 15 data flits, 8% headers of length 0, crossbar ready 70%
     - pass
   * - late_grants
     - 120 short messages, grants 30 to 80 cycles after the request
     - pass
   * - disp_enable
     - ``ctl_disp_enable`` low for 400 cycles in mid traffic
     - pass
   * - throughput
     - 8-flit messages, crossbar always ready
     - pass, 1.000 flits per port clock
   * - port_reset
     - 40 port resets of 8 to 17 cycles at random points, a third of them with the crossbar stalled across the reset, a quarter with grants in flight for the whole flush
     - pass
   * - core_reset
     - 20 core resets of 8 to 17 cycles in mid message, half of them followed by a second reset right after the FIFOs reopen, with done pulses driven during the reset
     - pass
   * - both_resets
     - 10 overlapping port and core resets
     - pass
   * - return
     - 110 return messages (phase only, weight 1.0) through the FIFO and the combine unit to ``x_ret``, with a port reset in the middle
     - pass, 75 to 79 outputs checked

These results are for seeds 1 to 7, with the same measured latency and rate for every seed (9.10 to 9.12 cycles, 1.000 flits per port clock). The lint run is clean with three waivers in ``lint.vlt``. The package constants that only the top uses are not flagged, the scan inputs of ``txe_port`` drive nothing by design, and the occupancy output of the small queues is left open where it is not needed.

Some parts are not proven by the bench. Verilator has no model of a synchronizer that settles late, so the reset hazard rules above are argued rather than simulated. A version that clears the write pointer directly with the port reset passes the bench, because without metastability the pointer and ``port_live`` always arrive together. The reopen guard can also be removed without a failure, for the reason given in rule 5 of the clock crossing. The return scenario checks only that flits reach the combine unit and that its outputs come back in order, since the sums of weight 1.0 need no arithmetic model. The combine arithmetic is not checked here.

We also ran the bench on copies of the RTL with one deliberate fault each. It fails when the zero fill is removed, when the error bit of a cut message is forced to 0, when the cut mark of the port framing is removed, when a credit is added, when the flush ends without waiting for the credits, when unsent grants are not reported, when the combine unit reads the FIFO around the return buffer, and when the return buffer is not cleared on close.
