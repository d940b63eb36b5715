Interface specification
=======================

Dezful-TXE serves four ports of the switch. For each port it takes decode-phase dispatch messages from the link layer, gives each message a receive slot and a sequence number for its (rank, expert) key, sends it to the crossbar, and releases the slot's flag on the flag bus once every data flit of the message has been written at its destination. In the return direction it takes expert outputs from the link layer, multiplies them by the gating weight and accumulates them in FP32, and sends the sums of a window to the crossbar with the window's last contribution.

This document gives everything that can be seen at the ports and registers of ``txe_top``. A testbench written from it alone must be able to check the design. Internal ports between the partitions and the top are in the design specification.

Clocks and resets
-----------------

All clocks are asynchronous to each other. Every input and output is sampled or launched on the rising edge of the clock named in the port tables.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 888 ps (1.125 GHz)
     - crossbar buses, flag bus, all core logic
   * - ``port_clk0`` to ``port_clk3``
     - 1.000 ns
     - link-layer buses of port *i*
   * - ``cfg_clk``
     - 10 ns
     - register port

Each reset is active low and is synchronized inside the block, so it can be asserted and released at any time relative to its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 10 ``core_clk`` cycles, and at least 5 ``core_clk`` cycles plus 4 cycles of the slowest port clock
   * - ``port_rst_n0`` to ``port_rst_n3``
     - ``port_clk0`` to ``port_clk3``
     - 8 cycles of the port's clock
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles

The minimum lengths cover each reset's two-flop synchronizer and the register stage that distributes it, and for ``core_rst_n`` also the crossing that takes the port readies low (section Core reset). Longer effects of a reset (the flush after a port reset and the table initialization after a core reset) are driven by the logic itself and hold the affected ports not ready until they end, so they do not depend on the length of the reset pulse.

Top-level ports
---------------

Port *i* stands for 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``p{i}_disp_valid``
     - in
     - 1
     - ``port_clk{i}``
     - dispatch flit valid from the link layer
   * - ``p{i}_disp_ready``
     - out
     - 1
     - ``port_clk{i}``
     - dispatch flit accepted when valid and ready are both high
   * - ``p{i}_disp_data``
     - in
     - 128
     - ``port_clk{i}``
     - dispatch flit
   * - ``p{i}_ret_valid``
     - in
     - 1
     - ``port_clk{i}``
     - return flit valid from the link layer
   * - ``p{i}_ret_ready``
     - out
     - 1
     - ``port_clk{i}``
     - return flit accepted
   * - ``p{i}_ret_data``
     - in
     - 128
     - ``port_clk{i}``
     - return flit
   * - ``x{i}_disp_valid``
     - out
     - 1
     - ``core_clk``
     - dispatch flit valid to the crossbar
   * - ``x{i}_disp_ready``
     - in
     - 1
     - ``core_clk``
     - crossbar accepts the flit
   * - ``x{i}_disp_data``
     - out
     - 128
     - ``core_clk``
     - dispatch flit with slot, sequence number and tag filled in
   * - ``x{i}_disp_done``
     - in
     - 1
     - ``core_clk``
     - one pulse for each dispatch data flit written at its destination
   * - ``x{i}_ret_valid``
     - out
     - 1
     - ``core_clk``
     - combined-output flit valid
   * - ``x{i}_ret_ready``
     - in
     - 1
     - ``core_clk``
     - crossbar accepts the flit
   * - ``x{i}_ret_data``
     - out
     - 128
     - ``core_clk``
     - combined-output flit
   * - ``xf_valid``
     - out
     - 1
     - ``core_clk``
     - flag message valid
   * - ``xf_ready``
     - in
     - 1
     - ``core_clk``
     - flag message accepted
   * - ``xf_data``
     - out
     - 64
     - ``core_clk``
     - flag message
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request, held until acknowledged
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high
   * - ``core_clk``, ``port_clk{i}``, ``cfg_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``port_rst_n{i}``, ``cfg_rst_n``
     - in
     - 1
     -
     - resets
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test clock
     - scan shift enable and scan mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - test clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - test clock
     - scan chain outputs

Every valid/ready bus follows the same rule. A transfer takes place on each rising edge at which valid and ready are both high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall freely, and may depend on valid. The block's inputs ``x{i}_disp_ready``, ``x{i}_ret_ready`` and ``xf_ready`` may be held low for any time, and the block's outputs then hold.

Dispatch
--------

A dispatch message is one header flit followed by 1 to 15 data flits, sent back to back or with gaps on ``p{i}_disp``. The block keeps the message framing from the header's length field, so the first flit after reset and the flit after the last data flit of a message are headers.

Dispatch header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - At the link layer
     - At the crossbar
   * - 3:0
     - length
     - data flits that follow, 1 to 15
     - unchanged
   * - 8:4
     - rank
     - destination rank
     - unchanged
   * - 10:9
     - expert
     - expert within the rank
     - unchanged
   * - 15:11
     - reserved
     - any value
     - unchanged
   * - 31:16
     - token
     - token number
     - unchanged
   * - 47:32
     - weight
     - gating weight, BF16
     - unchanged
   * - 59:48
     - slot
     - ignored
     - receive-slot index
   * - 63:60
     - reserved
     - any value
     - unchanged
   * - 95:64
     - seq
     - ignored
     - sequence number
   * - 101:96
     - tag
     - ignored
     - order tag
   * - 127:102
     - reserved
     - any value
     - unchanged

The key of a message is bits 10:4 of its header as they stand, that is {expert, rank}, with the expert in the top two bits. A header whose length field is 0 is dropped at the port edge and the next flit is taken as a header. Data flits are carried unchanged.

Slot and sequence assignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of the 128 keys the block keeps a next slot index and a next sequence number. Each message takes the key's current values and advances them:

- slot = stored index AND (ring size - 1), and the stored index becomes (slot + 1) AND (ring size - 1).
- seq = stored sequence number, and the stored number becomes seq + 1, modulo 2\ :sup:`32`.

The ring size is 2\ :sup:`RING`, from the RING register. The block does not check that a slot is free before it issues it again. At most 64 messages are outstanding, so with RING at 6 or more a slot is never reissued while its flag is outstanding. With a smaller ring, software must keep the outstanding messages of each key at or below the ring size. The table is cleared to index 0 and sequence 0 by the initialization that follows every core reset, and by a write of 1 to INIT.

Messages are assigned in a single global grant order, at most one per ``core_clk`` cycle over all four ports. Within one port, messages are assigned and sent to the crossbar in the order in which their headers were accepted on ``p{i}_disp``. Between ports the order is free, except that a port with a pending request is granted after at most three grants to other ports. The ports are served in round-robin order, and register-port table accesses and initialization writes go ahead of them (these are not grants). A message's assignment reflects every earlier assignment to the same key, however close together the two are (same key in consecutive cycles, or two cycles apart, from the same or different ports).

The order tag is the message's position in grant order, modulo 64. It counts from 0 at the first grant after a core reset, and INIT does not restart it. At most 64 messages can be assigned and not yet released as flags, so a tag is never reused while its flag is outstanding.

Crossbar dispatch output
~~~~~~~~~~~~~~~~~~~~~~~~

Each message leaves on ``x{i}_disp`` as its header followed by all of its data flits, with no flit of another message between them. The crossbar returns one ``x{i}_disp_done`` pulse for each data flit after writing it at its destination, in the order in which it accepted the data flits. A done pulse can come any number of cycles after the flit was accepted, at one per cycle at most. Headers get no done pulse.

Core reset also resets the crossbar's side of this block's buses. Integration must make sure that the crossbar discards any partial message of this engine when ``core_rst_n`` is asserted, and that no ``x{i}_disp_done`` pulse for a flit accepted before the reset arrives after ``core_rst_n`` is released. The block ignores ``x{i}_disp_done`` while it is in reset.

With an idle engine and the crossbar ready, a header reaches ``x{i}_disp`` at most 14 ``core_clk`` cycles after the ``port_clk{i}`` edge at which it was accepted. With the crossbar ready, every port can carry one dispatch flit per port clock at the same time, for messages of 4 flits or more.

Flag bus
~~~~~~~~

One flag message leaves on ``xf`` for each assigned message, in grant order (tag order), each only after every data flit of its message has been reported written by ``x{i}_disp_done``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - seq
   * - 43:32
     - slot
   * - 50:44
     - key {expert, rank}
   * - 52:51
     - port that sent the message
   * - 53
     - error: the message was cut or dropped by a port reset
   * - 63:54
     - zero

Because flags leave in grant order, a port whose crossbar output stalls holds back the flags of every port, and when 64 flags are outstanding no port is granted. This coupling is accepted for this message class.

Return and combine
------------------

A return message is one header flit followed by 1 to 15 data flits on ``p{i}_ret``. Each data flit holds eight BF16 elements. Element *j* of a flit is in bits 16 *j* + 15 to 16 *j*.

Return header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - length: data flits that follow, 1 to 15
   * - 5:4
     - phase: 0 first, 1 middle, 2 last, 3 only (first and last)
   * - 7:6
     - reserved
   * - 15:8
     - base: first accumulator flit, 0 to 255 (element 8 x base)
   * - 22:16
     - key {expert, rank}
   * - 31:23
     - reserved
   * - 47:32
     - token
   * - 63:48
     - weight, BF16
   * - 127:64
     - reserved

Each port has 2,048 FP32 accumulators. Data flit *k* of a message covers elements 8 (base + *k*) to 8 (base + *k*) + 7. A header whose length field is 0 is dropped like a dispatch header. A header with base + length above 256 is dropped with all of its data flits, and sets the port's range-error bit in STATUS.

Combine operation
~~~~~~~~~~~~~~~~~

Every element *x* of a message is multiplied by the message's weight *w*, and the product *p* is applied to its accumulator *a*:

- first: *a* = *p*
- middle: *a* = *a* + *p*
- last: *a* = *a* + *p*, and the new sums of the message's elements are sent on ``x{i}_ret``
- only: *a* = *p*, and the products are sent on ``x{i}_ret``

The product is computed exactly and then brought into FP32 range. The sum is FP32 with rounding to nearest, ties to even.

- Denormal inputs (BF16 or FP32) are read as zero of the same sign, and a denormal result is flushed to zero of the same sign.
- A product whose exponent is above the FP32 range becomes infinity, and one below it becomes zero, each with the product's sign.
- Any NaN input, infinity times zero, and the sum of infinities of opposite sign give the quiet NaN 32'h7FC00000. Every NaN result has exactly this value.
- Infinity times a finite non-zero number is infinity. Infinity plus a finite number is that infinity.
- The sum of two zeros of opposite sign, and an exact cancellation, is +0.

Contributions to one window are applied in the order in which their messages were accepted on ``p{i}_ret``, so each middle or last message sees the sums left by all earlier messages of the port, however close together they are.

Combined output
~~~~~~~~~~~~~~~

A last or only message of length *L* produces one header flit and then 2 *L* data flits on ``x{i}_ret``. The header is the return header as received. Output data flit *m* holds the FP32 values of elements 8 base + 4 *m* to 8 base + 4 *m* + 3, element *j* of the four in bits 32 *j* + 31 to 32 *j*. First and middle messages produce no output.

Rate
~~~~

The combine unit applies LANES elements per ``core_clk`` cycle per port (LANES = 1 in this build) while return flits are waiting and ``x{i}_ret_ready`` is high. A header costs no cycle. Return flits are backpressured on ``p{i}_ret_ready`` to this rate.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. The requester then lowers ``cfg_req``, the block lowers ``cfg_ack``, and the next request may start. An access is complete in the core when ``cfg_ack`` rises, so a read or write issued after that sees its effect.

Addresses are byte addresses of 32-bit registers, and an address that is not a multiple of 4 is unmapped. A read of an unmapped address returns 0, and a write to it or to a read-only register is ignored. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 12'h000
     - CTRL
     - RW
     - 32'h3
     - [0] dispatch enable: when 0, no new slot request is made and dispatch traffic backs up. [1] combine enable: when 0, no new return flit is combined.
   * - 12'h004
     - RING
     - RW
     - 12
     - [3:0] log2 of the slot ring size. A write whose whole 32-bit value is above 12 stores 12.
   * - 12'h008
     - INIT
     - RW
     - 0
     - write 1 to bit 0 to clear every table entry to index 0 and sequence 0. Reads [0] busy. No message is assigned while it is busy, and a write of 1 while it is busy has no further effect.
   * - 12'h00C
     - TADDR
     - RW
     - 0
     - [6:0] table entry (key) for TCMD
   * - 12'h010
     - TINDEX
     - RW
     - 0
     - [11:0] index to write, or index read by TCMD
   * - 12'h014
     - TSEQ
     - RW
     - 0
     - [31:0] sequence number to write, or read by TCMD
   * - 12'h018
     - TCMD
     - W
     - 0
     - [1:0] 1 reads entry TADDR into TINDEX and TSEQ, 2 writes TINDEX and TSEQ into entry TADDR, and other values do nothing. The write is acknowledged once the access is done. Reads as 0.
   * - 12'h020
     - STATUS
     - R, W1C
     - 0
     - [3:0] return header dropped for range, per port. [7:4] a port reset started a flush, per port. [11:8] a combined output cut by a port reset had at least one sum replaced by the quiet NaN, per port. [16] initialization busy (read only).
   * - 12'h024
     - OUTSTANDING
     - R
     - 0
     - [6:0] messages assigned and not yet released on ``xf``
   * - 12'h100 + 16 *i*
     - MSG\ *i*
     - R
     - 0
     - headers sent on ``x{i}_disp``
   * - 12'h104 + 16 *i*
     - FLIT\ *i*
     - R
     - 0
     - data flits sent on ``x{i}_disp``
   * - 12'h108 + 16 *i*
     - ELEM\ *i*
     - R
     - 0
     - elements combined for port *i*
   * - 12'h10C + 16 *i*
     - STALL\ *i*
     - R
     - 0
     - ``core_clk`` cycles with ``x{i}_disp_valid`` high and ``x{i}_disp_ready`` low

Counters wrap at 2\ :sup:`32` and are cleared by core reset.

Resets
------

While the logic behind a port is in reset, flushing or initializing (after a core reset, or after a write to INIT), that port does not accept a transfer. ``p{i}_disp_ready`` and ``p{i}_ret_ready`` are low, and no new register request is acknowledged while the core is in reset or in the initialization that follows it (an initialization started through INIT still answers register requests, so that INIT can be polled). The outputs ``x{i}_disp_valid``, ``x{i}_ret_valid`` and ``xf_valid`` fall within 5 ``core_clk`` cycles of the assertion of ``core_rst_n`` and stay low until it is released, because the reset passes two synchronizer flops and a distribution register before it clears the output flops.

Port reset alone
~~~~~~~~~~~~~~~~

``port_rst_n{i}`` clears port *i*'s link-layer side and starts a flush of its core side. The other ports carry on. ``p{i}_disp_ready`` and ``p{i}_ret_ready`` fall within 3 ``port_clk{i}`` cycles of the assertion. The flush starts within 5 ``port_clk{i}`` cycles plus 24 ``core_clk`` cycles of it, and until then the core side runs on. When the flush starts, up to two dispatch flits already in the output stage of ``x{i}_disp``, and one flit already on ``x{i}_ret``, still leave with their real contents. During the flush:

- Flits waiting in the port's FIFOs and staging are dropped, and their messages make no request.
- A message whose header and some data flits have been accepted by the crossbar is completed with zero data flits, so that the crossbar sees its full length. Its flag leaves with the error bit set after the done pulse of its last data flit.
- A message whose data flits have all been accepted by the crossbar keeps its error bit clear, and its flag leaves after its last done pulse as usual.
- A message that was assigned a slot, or is assigned one during the flush, and whose header had not reached the crossbar, releases its flag at once with the error bit set.
- A combined output that has started on ``x{i}_ret`` is completed to its full length, each sum not yet sent replaced by the quiet NaN 32'h7FC00000. STATUS bit 8 + *i* is set. The accumulator window of a message cut by the reset holds undefined values until its next first or only message.
- STATUS bit 4 + *i* is set, whether or not the port had traffic.

The flush ends when every request of the port has been granted and every message that reached the crossbar has had all of its done pulses. A port reset that begins during a flush of its port, or near the end of a core reset, may or may not start a flush and set STATUS bit 4 + *i*. ``p{i}_disp_ready`` and ``p{i}_ret_ready`` stay low until the end of the flush has reached the port clock, and the first flit accepted after that is a header.

Core reset
~~~~~~~~~~

``core_rst_n`` clears all core logic: tables, flags, counters, control registers (to their reset values) and the core side of every port. The link-layer sides are not reset. They hold ready low and empty their FIFOs, and they keep their message framing: if the link layer was in the middle of a message when the core reset came, the rest of that message is accepted and dropped once ready returns, and the next header starts a new message. After the reset is released the table is initialized (128 ``core_clk`` cycles). Ready returns on every port, and the register port serves requests, after the initialization. After a core reset every accumulator holds an undefined value until the next first or only message of its window.

The port readies fall only once the cleared run status has crossed into each port clock. They fall within 5 ``core_clk`` cycles plus 4 ``port_clk{i}`` cycles of the assertion of ``core_rst_n``, which is about 8.4 ns at the rated clocks (4 ``core_clk`` and 3 ``port_clk{i}`` edges, about 6.5 ns, when no synchronizer edge is lost). A flit that a port takes before its readies fall is dropped with the reset. The minimum low time of ``core_rst_n`` covers this delay at the slowest port clock, so the readies are low before the reset is released.

A register request that the core has finished when ``core_rst_n`` falls may still be acknowledged, with its read data, within 4 ``cfg_clk`` cycles of the assertion, and its effect is then cleared by the reset. A read so acknowledged returns the register's value before the reset. A request that the core has not finished is served after the initialization. An acknowledge that is already high when ``core_rst_n`` falls stays high, with its read data, until ``cfg_req`` falls.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` clears the register port's front end and is carried into its core side, so that a request in flight is never taken twice or taken as a new one. The front end restarts idle and takes a ``cfg_req`` that is still high as a new request, so ``cfg_req`` must be low while ``cfg_rst_n`` is low. Register contents and all traffic are not affected. A write in flight when ``cfg_rst_n`` is asserted either takes effect or does not, and a read in flight is dropped.

Resets together
~~~~~~~~~~~~~~~

Resets may overlap in any order. Each clears what it clears alone. A port reset that falls wholly within a core reset starts no flush and sets no STATUS bit, because the core reset has already cleared the port's core side. A register request that is waiting when a core reset comes, and that the core has not finished, is served after the initialization (section Core reset). The block is ready for traffic once the last reset is released and the initialization and flushes have ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two messages with the same key granted in consecutive cycles, or two cycles apart
     - The later one sees the earlier one's assignment: its slot and seq are one higher.
   * - Requests from several ports in the same cycle
     - Granted one per cycle; the order between ports is free, and a waiting port is granted after at most three grants to other ports.
   * - A TCMD write to an entry while messages with that key are being assigned
     - The write is placed in grant order at the next grant slot after it is requested. Messages granted before it advance the old values; messages granted after it start from the written values. No assignment is lost or repeated.
   * - A TCMD read of an entry under traffic
     - Returns the entry's value at its place in grant order.
   * - A TCMD access requested while INIT is busy
     - Waits until the clear has ended. A TCMD write survives the clear, and a TCMD read returns index 0 and sequence 0.
   * - Done reports of two or more ports in the same cycle
     - All are taken in that cycle; flags still leave in tag order.
   * - Two contributions to one accumulator element in flight (back-to-back messages to one window)
     - Applied in acceptance order; the second adds to the result of the first.
   * - Crossbar completion order
     - Done pulses follow acceptance order within a port. A flag never leaves before the last done pulse of its message.
   * - A read and a write of one accumulator bank in one cycle
     - Never happens: the write goes first and the read waits a cycle. Not visible at the ports except as a rate below LANES.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In scan shift every clock input carries the 5 ns test clock, and ``scan_in[k]`` shifts to ``scan_out[k]``. Chains 0 to 11 run through the partitions (three each, partition *i* holding chains 3 *i* to 3 *i* + 2), chains 12 to 14 through the top's core logic and chain 15 through the register port front end.

While ``scan_mode`` is high, the port side of every partition runs on ``core_clk`` instead of its ``port_clk``\ *i*, which is then ignored. With ``scan_en`` low the block otherwise works as in functional operation, so a capture cycle and any traffic see the ``p``\ *i*\ ``_*`` buses and ``port_rst_n``\ *i* sampled and driven on ``core_clk`` edges. ``scan_mode`` may change only while every clock is stopped, and the block needs a core reset and each port reset after it changes.
