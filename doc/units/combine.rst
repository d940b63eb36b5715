Combine unit
============

``txe_combine`` (instance ``u_combine`` in ``txe_port``) takes return messages from the return FIFO, multiplies every BF16 element by the message weight and accumulates the product in FP32 in the port's four accumulator banks. A last or only message also sends its sums to the crossbar. The unit applies LANES elements per ``core_clk`` cycle (``txe_pkg::LANES``, 1 in this build, and 2 or 3 also work).

It is built from ``txe_combine.sv`` (framing, word buffer, bank scheduler), ``txe_bf16_mul.sv``, ``txe_fp32_add.sv`` and ``txe_comb_out.sv`` (output queues and flush completion).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_clk`` and the partition core reset (synchronous, active low)
   * - ``flush``
     - in
     - 1
     - level, high while a port-reset flush is in progress
   * - ``enable``
     - in
     - 1
     - ``ctl_comb_enable``. While low no flit is taken from the FIFO.
   * - ``in_valid``, ``in_data``, ``in_pop``
     - in, in, out
     - 1, 128, 1
     - return FIFO read side, first-word fall-through. ``in_pop`` is only asserted with ``in_valid``.
   * - ``acc_ce``, ``acc_we``, ``acc_addr``, ``acc_wdata``
     - out
     - 4, 4, 32, 256
     - bank accesses, bank *k* in slice *k*, from flops
   * - ``acc_rdata``
     - in
     - 256
     - bank read data, registered inside before use
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 128
     - combined output, from flops
   * - ``evt_elem``
     - out
     - 2
     - elements whose sum was produced this cycle
   * - ``evt_range``
     - out
     - 1
     - pulse, a return header was dropped for range
   * - ``evt_abort``
     - out
     - 1
     - pulse, a combined output was cut by a flush
   * - ``busy``
     - out
     - 1
     - high while a cut output message is being completed

Operation
---------

A header is parsed as it is popped. A header with base + length above 256 is dropped together with its data flits, and ``evt_range`` pulses. An output header (last or only) is copied into the header queue, since it leaves on ``out_data`` exactly as received. A header takes a pop cycle but no combine cycle, because we combine from a two-flit buffer that keeps filling while the current flit is being used.

Every cycle the feed takes the next LANES elements from the flit buffer. A group may cross from one flit into the next, including into the next message, because each flit in the buffer carries its own weight, row and phase. Elements go into the multipliers, and each element that starts a new 64-bit word allocates a slot in the word buffer. Element *e* of a message lives in word *e*/2, so a data flit at row *r* = base + *k* fills words in banks 0 to 3 of row *r*, with the even element in bits 31:0.

When a new word is allocated, one of three things happens:

- first or only message: the old value is set to -0, with no read. Since -0 is the exact identity of the adder, the product is written unchanged (a -0 product included).
- middle or last message, with no older contribution to the same word in flight: a bank read is issued at once.
- middle or last message, with an older contribution in flight: no read is made. The word follows the adder output instead (see Hazards below).

Elements issue into the adders in stream order, LANES a cycle, once their product and old value exist. A word is written back when its upper half comes out of the adder, using the lower half from the same cycle or from the pending-half register. Sums of an output message are also packed four to a flit and pushed into the data queue.

Pipeline
--------

The timing below is for one word whose first element is fed in cycle *F*, for a middle message and an idle unit. Bank timing follows the partition's accumulator timing.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - F
     - element select from the flit buffer, slot allocation, in-flight search, bank check. The read is loaded into the ``acc_*`` flops.
   * - F + 1
     - the read leaves the partition (*t*). Multiplier stage 1 (8 x 8 significand product, exponent sum).
   * - F + 2
     - bank access at the top. Multiplier stage 2 (normalize, saturate or flush, pack).
   * - F + 3
     - product available to the word buffer
   * - F + 4
     - read data on ``acc_rdata``, captured at the end of the cycle
   * - F + 5
     - issue: read data taken straight from the input register into the adder operand flops
   * - F + 6
     - adder stage 1: classify, order by magnitude, align with guard, round and sticky
   * - F + 7
     - adder stage 2: add or subtract, leading-zero count
   * - F + 8
     - adder stage 3: normalize, round to nearest even, special cases
   * - F + 9
     - sum register. The write is loaded into the ``acc_*`` flops, the output flit is assembled, and waiting words take the sum.
   * - F + 10
     - the write leaves the partition, 9 cycles after the read

Word buffer depth
~~~~~~~~~~~~~~~~~

A word holds its slot from the end of *F* to the end of its issue cycle *F* + 5, and the allocation check uses the count registered the cycle before. That is six cycles of words at LANES/2 words a cycle, so the buffer holds 3 LANES slots, plus one for odd LANES because a feed group can allocate two words at once. This gives 4, 6 and 10 slots for LANES of 1, 2 and 3.

Output queues
~~~~~~~~~~~~~

``x_ret_ready`` arrives late in the cycle, so the output stage computes the next value of each of its registers twice, once for a free output slot and once for a held one, and ``out_ready`` picks one of the two at the flop. The queue counts, the read pointers, the message framing and the output register therefore see the ready input only through that last mux. ``out_valid`` comes from its own flop, apart from the one that the slot logic reads. Both carry ``(* keep *)`` so that synthesis does not merge them. ``acc_addr`` and ``acc_wdata`` are stored inverted and driven straight from the flops' QN outputs, because ASAP7 flops have no Q output and the accumulator ports leave about 195 ps inside the partition.

A data-queue slot is reserved when the element that completes an output flit issues, and it is released when that flit moves into the output register, about six cycles later. At LANES/4 flits a cycle the data queue needs (3 LANES + 1)/2 flits (2, 3 and 5). The header queue holds LANES + 1 headers, which keeps a stream of one-flit only messages at full rate.

Bank schedule
-------------

A bank takes one access a cycle. Up to two reads (from the feed) and two writes (from the sum register) can go out in one cycle, always on four different banks. Two new words in one feed group are consecutive and so sit in different banks, and the same holds for two words completed together. Writes are never delayed. When a read would use a bank that is written in the same cycle, the whole feed group waits one cycle and the check is made again.

In steady streaming a word is written 9 words after it is read at LANES = 2, so the write bank is one behind the read bank and no conflict arises. A pause in the input shifts that distance.

Example (LANES = 2): message A, middle, base 5, length 2, fed in cycles 0 to 7, then one empty cycle, then message B, middle, base 9, length 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read (bank, row)
     - Write (bank, row)
     - Note
   * - 0 to 7
     - A words 0 to 7: (0,5) (1,5) (2,5) (3,5) (0,6) (1,6) (2,6) (3,6)
     -
     -
   * - 8
     -
     -
     - input empty
   * - 9
     - B word 0 (0,9) wanted
     - A word 0 (0,5)
     - same bank, B waits
   * - 10
     - B word 0 (0,9)
     - A word 1 (1,5)
     -
   * - 11
     - B word 1 (1,9)
     - A word 2 (2,5)
     -
   * - 12, 13
     - B words 2, 3
     - A words 3, 4
     - one bank apart from here on

The delay costs B one cycle of latency. Since the input paused anyway, we lose no rate.

Hazards
-------

A word is in flight from its allocation until its bank write is loaded into the ``acc_*`` flops. The in-flight search at allocation compares the new word's address (row and bank) with every valid word-buffer slot, every adder stage (including the sum register) and the pending-half register.

- No match: the bank already holds every older contribution, or will before the read reaches it, because a read that leaves in a later cycle than a write sees that write.
- Match: the word takes its old value from the adder output. A sum produced in the allocation cycle, or a lower half waiting in the pending-half register, is copied in at once. After that the slot takes every sum the adder produces for its address and half, the last one winning. This is safe because sums come out in stream order, so the last sum before the word issues is the youngest older contribution.
- Issue of such a word waits while an older element with the same address and half is in adder stages 0 to 2. A sum in the sum register is passed to issue in the same cycle. Two dependent elements therefore issue at least 4 cycles apart, which is the adder latency plus the issue step.

The match between a following slot and the adder output is registered, so the select that copies a sum into the slot is driven straight from flops. One cycle ahead, the address in adder stage 2 is compared with the address and follow bit that each slot will hold after the edge, which are those of the new word when the slot is refilled at that edge. Each 16-bit group of the slot's 64-bit word has its own copy of the match flop, so each copy selects 16 data bits, and the copies of groups 0 and 2 also set the valid bit of their half. An assertion in ``txe_combine`` checks every cycle that the registered match equals the direct compare of the slot with adder stage 3. We moved the compare after RTL freeze, because as one cycle of compare and select it missed setup at SS in the partition's sign-off run P7.

We do not need an age order in the search. A first or only message needs none of this, since it writes in stream order behind any older write.

Rate
----

With return flits waiting and ``out_ready`` high, the unit combines LANES elements every cycle. Two further bounds apply:

- A last or only message of length *L* needs 2 *L* + 1 output flits for its 8 *L* elements, at one flit a cycle, so the rate is at most 8 *L*/(2 *L* + 1). This matters only for LANES = 3 and *L* = 1 (2.67).
- Back-to-back contributions to one window of *L* flits put 8 *L* elements between dependent elements, which must issue at least 4 cycles apart. The sustained rate is min(LANES, 2 *L*) elements per cycle, so the stall shows only when *L* < LANES/2. With LANES = 2 it never shows. With LANES = 3 it shows for *L* = 1, where the top-8 contributions of one token to a one-flit window combine at 2 elements per cycle instead of 3.

For example, eight one-flit messages to one window at LANES = 3 take 8 x 4 = 32 cycles instead of 8 x 8/3 = 21.3.

Floating point
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - BF16 or FP32 denormal input
     - read as zero of the same sign
   * - product exponent above 254 after normalizing
     - infinity with the product's sign
   * - product exponent below 1 after normalizing
     - zero with the product's sign
   * - NaN input, infinity x 0, infinity + (-infinity)
     - 32'h7FC00000
   * - infinity x finite non-zero, infinity + finite
     - that infinity
   * - +0 + (-0), exact cancellation
     - +0
   * - -0 + (-0)
     - -0
   * - sum below 2\ :sup:`-126` in magnitude
     - zero of the sum's sign
   * - sum overflow
     - infinity (round to nearest even)

The product of two 8-bit significands has 16 bits, so it is exact in FP32 and is stored in the word buffer without its low 8 fraction bits. The adder keeps guard, round and sticky bits. A sum in the denormal range of two normal numbers is always exact, so flushing it after rounding gives the same result as flushing before.

Flush
-----

While ``flush`` is high:

- every flit offered by the FIFO is popped and dropped, and the framing returns to expecting a header.
- the flit buffer, the word buffer, the multiplier and adder lanes, the read tags and the pending half are cleared. No new bank access is made. An access already in the ``acc_*`` flops completes as a whole access. The windows of every message that was in progress hold undefined values.
- the header and data queues are cleared.

An output message has started once its header is in the output register. If it has flits left to load, every remaining data flit is sent as four copies of 32'h7FC00000, ``evt_abort`` pulses once and ``busy`` stays high until the last of those flits has been accepted. A flit that was already in the output register is sent unchanged, as the valid/ready rule requires. Outside a flush, no flit is popped while ``busy`` is high. Once the flush ends and ``busy`` is low the unit is idle, and the next flit it takes is a header.

Verification
------------

The unit bench is in ``tests/unit/combine``. ``run.sh [LANES] [SEED]`` builds it with Verilator, against an edited copy of the package when LANES is given. The reference arithmetic (``ref_fp.cpp``) uses the host's IEEE float unit, a double for the exact product, and explicit flushing and NaN rules, so it shares nothing with the RTL structure. The bank model has the register stages of the partition's accumulator timing and starts from random contents. Every output flit and, after each test, every accumulator element is compared. The bench also checks the number of bank writes (exactly 4 *L* per accepted message), that reads never exceed 4 *L* per middle or last message, that no read is wanted on a bank written in the same cycle, and the valid/ready rule on the output.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - streaming
     - 160 middle messages on disjoint windows without gaps (rate at least 0.99 LANES), then only messages of 1 to 3 flits against the output bound
   * - gaps
     - return-flit gaps of 0 to 7 cycles, short messages of every phase back to back, so that the read-to-write distance takes every bank offset
   * - same_window
     - eight contributions to one window of 1 to 4 flits, 8 rounds each, rate checked against min(LANES, 2 *L*), and overlapping windows with shifted bases
   * - product_range
     - both edges of the product exponent (2\ :sup:`127` x 2, 1.99 x 2\ :sup:`127` x 1.0078, 2\ :sup:`-126` x 0.5, and random exponent sums near both ends)
   * - specials
     - NaN, infinity, denormal and signed zero in elements, weights and bank contents, exact cancellation, -0 products
   * - range_edges
     - base 255 length 1 and base 241 length 15 accepted, base 255 length 2 and base 242 length 15 dropped
   * - backpressure
     - ``out_ready`` high 10, 50 and 90% of cycles
   * - enable
     - no pop while ``enable`` is low
   * - flush
     - 40 flushes at different points of a last message, with and without output stalls, checking the qNaN fill, ``evt_abort``, ``busy`` and a following message
   * - flush_input
     - flushes while a message is partly received
   * - random
     - 600 random messages with gaps and stalls

Measured rates (seed 5):

.. list-table::
   :header-rows: 1

   * - Case
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - streaming, middle messages
     - 1.000
     - 2.000
     - 2.999
   * - only messages, *L* = 1
     - 1.000
     - 2.000
     - 2.674
   * - same window, *L* = 1
     - 1.000
     - 2.000
     - 2.081
   * - same window, *L* = 4
     - 0.999
     - 1.996
     - 2.985
