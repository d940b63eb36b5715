Verification
============

The top-level testbench drives ``txe_top`` from its ports alone and checks every output against a behavioural reference model written from the interface specification. It never looks inside ``dut``, so the same bench runs on RTL and on netlists. It is built with Verilator (``--binary --timing``) from three files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/txe_tb_pkg.sv``
     - scoreboard record types, the BF16 x BF16 product and the FP32 add of the reference model, random value generators
   * - ``tb/txe_xbar_model.sv``
     - one port of the crossbar: random acceptance stalls on ``x{i}_disp`` and ``x{i}_ret``, completion pulses on ``x{i}_disp_done``
   * - ``tb/txe_tb.sv``
     - clocks and resets, link-layer drivers, the register-port driver, the scoreboard and the runs

Each run is selected by ``+test=NAME`` and reseeded by ``+seed=N``. The seed also sets the phase of every clock. A run ends with ``BENCH PASS`` only when no check failed, and prints each failure with its time in ps.

Bench structure
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns`` (0.888 ns by default). The port clocks run at 1.000, 1.002, 0.998 and 1.004 ns, so that their phase against ``core_clk`` drifts through every alignment during a run, and ``cfg_clk`` runs at 10 ns. Every clock starts at a random phase.

A reset is asserted and released a random fraction of a cycle after an edge of its own clock, so its low time is an exact number of sampling edges. The power-on sequence releases the port and register resets 32 ``core_clk`` cycles before ``core_rst_n``, and then waits for the table initialization.

Link layer and crossbar
~~~~~~~~~~~~~~~~~~~~~~~

Each port has a dispatch driver and a return driver with their own flit queues. They keep valid and data stable until the transfer and insert random gaps after a transfer. A port reset is also the link layer's reset, so the driver drops valid at once and discards the rest of a message that was cut. Through a core reset the drivers keep their valid asserted, as a link layer that is not reset would. In the first cycle after a reset ends, valid is already high when traffic is queued.

The crossbar model accepts flits with a set stall probability and returns one done pulse for each data flit after a random delay, in acceptance order and at most one per cycle. Each port can also be given a limit on accepted flits, on done pulses and on accepted combined-output flits, which is how the directed cases stop the crossbar at an exact point of a message. The model is reset with ``core_rst_n``, holds every ready low while it is low and discards the completions it still owed.

Register port
~~~~~~~~~~~~~

One process serves every register access, so a test queues an operation and waits for it. An access is the four-phase handshake of the specification, with a time-out of 2,000 ``cfg_clk`` cycles. When ``cfg_rst_n`` is asserted during an access, the driver lowers ``cfg_req`` and gives the access up.

The driver normally lowers ``cfg_req`` at the first edge after it sees ``cfg_ack``. The handshake lets a requester wait longer, so in the first part of the regs run, and in the whole cfg_reset run, it keeps ``cfg_req`` high for 0 to 3 (cfg_reset: 0 to 2) more ``cfg_clk`` cycles, taking the counts in turn from access to access.

Reference model
---------------

Dispatch and flags
~~~~~~~~~~~~~~~~~~

The scoreboard follows the block's own framing of ``p{i}_disp`` and keeps every accepted message with its data flits. On ``x{i}_disp`` each header must be the next message of its port with only the slot, seq and tag fields changed, and each data flit must be the flit accepted at the link. Headers with a length of 0 make no message.

The flag bus gives the grant order, so the slot table is checked there. Each flag is matched to the oldest message of its port still waiting for a flag. Its key must be the message's key, its slot and seq must be the values that the message's header carried, and the header's tag must be the flag's position in grant order modulo 64. The slot and seq must follow from every earlier flag of the same key, with the slot masked by the ring size and the sequence number incremented by one. The flag must also come after the last done pulse of its message, and the bench fails a header that reuses the tag of a message whose flag is still outstanding.

Combine
~~~~~~~

The model keeps the 2,048 accumulators of each port and applies each return data flit in acceptance order. Products are exact with the exponent saturated to infinity or flushed to zero, and sums are FP32 with rounding to nearest even, denormal inputs and results read and written as zero, and every NaN result equal to 32'h7FC00000. For a last or only message it queues the expected header and 2 *L* data flits, and every flit on ``x{i}_ret`` is compared exactly. A header whose base plus length is above 256 is dropped with its data and sets the expected STATUS bit.

Registers
~~~~~~~~~

Every register read is compared with the model. The per-port counters count what the bench sees at the ports (headers and data flits on ``x{i}_disp``, combined elements, and cycles with ``x{i}_disp_valid`` high and ``x{i}_disp_ready`` low). Under traffic a counter read must lie between the bench's count when ``cfg_req`` rose and its count when ``cfg_ack`` rose, and OUTSTANDING is bounded the same way. At a quiet point both bounds are equal, so the read is exact.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

- ``x{i}_disp``, ``x{i}_ret`` and ``xf`` hold valid and data while valid is high and ready is low.
- ``p{i}_disp_ready`` and ``p{i}_ret_ready`` are low from the third port edge after ``port_rst_n{i}`` falls until it rises, from the core reset to the end of the initialization, and until every message of a flush has all of its done pulses.
- The same readies are low while an INIT written through the register port is running. Because INIT starts somewhere inside its own handshake, the bench checks the window from the acknowledge (plus 8 port cycles and 6 ``core_clk`` cycles for the run signal to reach the port) to the request plus 128 ``core_clk`` cycles.
- ``x{i}_disp_valid``, ``x{i}_ret_valid`` and ``xf_valid`` fall within 5 ``core_clk`` cycles of the assertion of ``core_rst_n`` and stay low until its release. The bench counts the ``core_clk`` edges that sample the reset low and fails on a valid seen after the fifth.
- ``cfg_ack`` is low while ``cfg_rst_n`` is low, never rises without a request, and does not rise for a request that started in a core reset until the initialization has ended. Once high, it stays high with ``cfg_rdata`` unchanged until ``cfg_req`` has fallen.
- Bits 63:54 of ``xf_data`` are zero, and every done pulse belongs to a data flit accepted since the last core reset.

Dispatch latency is measured on headers sent into an idle engine, as the ``core_clk`` edges from the accepting port edge to the edge at which ``x{i}_disp`` accepts the header, and must be at most 14.

Open orders and timing
----------------------

The specification leaves some orders and delays free. The bench accepts every allowed outcome and narrows its model as soon as an output settles the choice.

.. list-table::
   :header-rows: 1

   * - Case
     - What the bench accepts
   * - Grant order between ports
     - any order, taken from the flag bus
   * - RING or TCMD write under traffic
     - each message accepted before ``cfg_ack`` rose may see the old or the new value, once a message has seen the new one every later message must, and a message accepted after ``cfg_ack`` must see the new value
   * - TCMD read under traffic
     - any state of the entry between the grants flagged before the request and the messages accepted before the acknowledge
   * - Reset assertion to its effect
     - outputs and readies may still be active for 6 ``core_clk`` edges after ``core_rst_n`` falls, 3 port edges after ``port_rst_n{i}`` falls and 4 ``cfg_clk`` edges after ``cfg_rst_n`` falls
   * - Start of a port flush
     - pre-reset traffic may keep its data until 5 port cycles plus 24 ``core_clk`` cycles after the assertion, and after that at most two flits on ``x{i}_disp`` (headers and data flits together) and one data flit on ``x{i}_ret``
   * - INIT under traffic
     - each message accepted before ``cfg_ack`` rose may see the old entry or the cleared one, once any message has seen a cleared entry every later message must, and a message accepted after ``cfg_ack`` must see index 0 and seq 0. Such a message must also not reach ``x{i}_disp`` before the request of a later read that still returned INIT busy.
   * - Messages queued in a flushed port
     - either no flag (no request made) or a flag with the error bit, in port order
   * - Combined output at a port reset
     - either not sent or sent in full, each sum correct until the first replaced one and 32'h7FC00000 from there on
   * - STATUS after a port reset
     - bit 4 + *i* set, bit 8 + *i* set when a sum was replaced and open when an output was in flight without a visible replacement
   * - Write cut by ``cfg_rst_n`` or ``core_rst_n``
     - the old or the new value, settled by the next read
   * - Port reset released within 30 ns of ``core_rst_n``
     - STATUS bit 4 + *i* open, because the flush may start after the core reset ends
   * - Port reset while a range-dropped return header may still be waiting
     - STATUS bit *i* open, because the flush drops such a header without the bit. A header counts as settled once a later return message of the port has produced output, or once the engine has drained.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - What it checks
     - Covers
   * - latency
     - ``+test=latency``
     - 40 headers into an idle engine, ten on each port at varied phases, latency at most 14 core cycles
     - latency target
   * - throughput
     - ``+test=throughput``
     - four ports with 8-flit messages back to back and 2-flit messages on one port, each at least 0.98 flits per port cycle on every port, same-key headers back to back on one port, on all ports and alternating two keys
     - DR-3, DR-4
   * - workload
     - ``+test=workload``
     - 12 us of dispatch on all four ports with combine traffic of top-8 windows back to back, combine rate over the last 10 us, then exact counters
     - DR-9, power activity
   * - crossbar
     - ``+test=crossbar +seed=1``, ``+test=crossbar +seed=2``
     - random stalls on every crossbar bus and the flag bus, completion delays of 1 to 40 cycles, link gaps, six colliding keys, zero-length headers, special BF16 values, range drops, counter and OUTSTANDING reads under traffic, CTRL enables toggled under traffic, then both crossbar buses of every port stopped until every ready has been low for 56 ``core_clk`` cycles, and released
     - DR-5
   * - table
     - ``+test=table``
     - TCMD write under full traffic on the same key, TCMD reads under traffic, RING shrunk to 8, 1 and 4 entries under traffic, a written index above the ring, INIT at a quiet point and under traffic on six keys
     - DR-6, DR-15
   * - combine
     - ``+test=combine``
     - return gaps of 0 to 7 cycles with back-to-back messages of 1 to 15 flits, top-8 contributions on one window, product range edges, infinities and exact cancellation, near cancellation (1 + *x* - 1 for *x* from 2\ :sup:`-1` to 2\ :sup:`-24`, with weights of +1 and -1, so the adder normalizes by every shift up to 24), sums of two normal products that fall below the normal range, 48 windows of signed zeros and denormals (zero products onto +0, -0 and non-zero sums, and non-zero products onto zeros, every sign bit compared), base + length of 256 accepted and 257 dropped with the STATUS bit, then the combine hazard cases below
     - DR-1, DR-9, DR-14, DR-15
   * - regs
     - ``+test=regs``
     - reset values and every RW register with four patterns, with ``cfg_req`` held after the acknowledge, the RING clamp for 0 to 15, read-only and unmapped addresses, counters after traffic with stalls, CTRL enables, TCMD read and write, INIT busy, all twelve STATUS event bits set at once, then all ones written to every read-only register and to every unmapped address one address bit away from a mapped one, W1C of each STATUS bit
     - register map
   * - port_reset
     - ``+test=port_reset +flags_held``
     - each port reset alone in mid-traffic, the directed port-reset cases below, the held flag bus case, a port reset at each of 24 cycles of a message with the crossbar stalled
     - DR-8
   * - core_reset
     - ``+test=core_reset``
     - core reset in mid-traffic and mid-message on every port, a core reset with completions owed by the crossbar, a core reset at each of 10 cycles of a FIFO crossing, then dispatch and combine traffic on every port in scan mode (directed case 9)
     - DR-7, scan mode
   * - cfg_reset
     - ``+test=cfg_reset``
     - ``cfg_rst_n`` at each of 10 cycles of a write and 8 cycles of a read handshake under traffic, with ``cfg_req`` held after the acknowledge, a core reset at 14 points of a register handshake, an access in the first cycle after each reset. Then, without traffic, RING is written to 4 and read 64 times with ``core_rst_n`` falling 2.5 ns later in each read, from the request to about 90 ns past the acknowledge. Every acknowledged read must return 4 or the reset value 12, a read acknowledged before the reset must return 4, and both values must occur (``+test=reset_read`` runs this part alone)
     - register-port resets, read data across a core reset
   * - resets
     - ``+test=resets +seed=3``
     - every reset at exactly its minimum length from a random state, alone and all together, and a port reset at each cycle of a FIFO crossing
     - reset lengths

For a run by hand, the bench is built from the RTL file list and the three bench files, and each run is one call of the binary:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module txe_tb -Mdir build/tb -o txe_tb \
     rtl/common/txe_pkg.sv rtl/common/txe_sync.sv rtl/common/txe_reset_sync.sv \
     rtl/port/*.sv rtl/top/*.sv rtl/macros/*.sv tb/txe_tb_pkg.sv tb/txe_xbar_model.sv tb/txe_tb.sv
   build/tb/txe_tb +test=port_reset +seed=1 +period_ns=0.888

Adding ``+trace_cfg`` prints the register port at every ``cfg_clk`` edge. Without ``+flags_held`` the port_reset run leaves out the held flag bus case (section Held flag bus below).

Directed cases
~~~~~~~~~~~~~~

The port_reset and core_reset runs hold these directed cases.

1. Port 0 has sent all eight data flits of message A with three done pulses back, and the header and two data flits of message B, when ``port_rst_n0`` is asserted. A's flag must wait for its last done pulse and leave without the error bit. B's flag leaves with the error bit after its zero-filled flits are done.
2. A port reset cuts a last message whose output has started. The rest of the output must arrive as 32'h7FC00000 and STATUS bit 8 must be set.
3. Port 1's crossbar output is stalled until OUTSTANDING reads 64, port 0 has a queued request, and ``port_rst_n0`` is pulsed for 8 cycles before a message with another key is sent on port 0. Once port 1 resumes, every flag must carry its own key's slot and seq, and the new message must complete without the error bit.
4. A core reset comes while the crossbar still owes done pulses on every port. The bench's crossbar model must hold no completion after the reset, and a done pulse that matches no flit accepted since the reset fails the run.
5. With ``xf_ready`` held low and every crossbar dispatch bus stopped, each port takes six messages and then all four port resets are pulsed together. Their error flags wait behind the stalled flag bus. The round repeats until every one of the 64 tags has carried an error flag, at most 12 rounds.
6. On ports 0 and 2, a message of three data flits has its header and two data flits accepted, and the crossbar holds ready low with the last flit waiting and one done pulse back. After a port reset, both readies must stay low for 300 port cycles of stall and 150 more with the flit accepted but its done pulses held. The message must then leave a clean flag, and the message sent after the flush must complete.
7. On every port, a second 8-cycle port reset follows the first at each of 16 port-cycle offsets, from 12 cycles before to 3 cycles after the point where ready rose after a single reset. Messages and return windows are queued before, between and after the two resets, and the scoreboard checks them exactly.
8. Port 1's crossbar holds the oldest message, and ports 2 and 3 fill the order table behind it. Port 0 has a 2-flit message fully accepted with its done pulses held, and three more messages waiting for grants, when ``port_rst_n0`` is pulsed. Port 1 is then released, which frees one tag and brings one grant into port 0's flush, and port 0's done pulses follow 0 to 15 cycles later, one offset per round. In some round the flush takes that grant in the cycle in which the sent message completes. The sent message must leave a clean flag and the waiting ones error flags or none, and the engine must drain.
9. Every clock is stopped low, ``scan_mode`` rises with ``scan_en`` low, and the four port clock pins are then held high. The clocks restart, with the bench's link-layer drivers and monitors on ``core_clk`` edges, and a core reset and all four port resets of minimum length follow. Each port then carries six dispatch messages of 1 to 15 data flits, a first, middle and last message on one window and a one-flit only message, with link gaps and crossbar stalls. The scoreboard checks every flit and flag, each port must have six flags and 56 combined elements, and the counters and STATUS are read exactly. The clocks are stopped again, ``scan_mode`` returns to 0 and the resets are repeated before one more message of each kind per port. A port side that still follows its clock pin in scan mode stops at the held-high pin, so its readies stay high through the port reset and its messages never arrive.

Combine hazard cases
~~~~~~~~~~~~~~~~~~~~

The combine run ends with five directed cases on the word buffer, the bank schedule and the resets. Each one is checked through the reference model, so it fails on a wrong sum, a missing or extra output flit, a STATUS bit or a hang.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - What it checks
   * - follow chains
     - on every port, five one-flit windows with six contributions each, back to back in fixed phase patterns (a first or only message after a last one included), and a one-row middle message inside a two-flit window. This runs once with the crossbar free, once with ``x{i}_ret_ready`` low in 60% of cycles and once with gaps on the return link.
     - Every word of a middle or last message comes eight elements after the older contribution to it, so without a gap it must take the older sum from the adder or the pending half, while a word of a first or only message must ignore that sum. The stalls change the adder stage that holds the older element when the word-buffer slot is refilled.
   * - bank clash
     - on every port, a last or only message A of one or two flits on a primed window, then a last message B on another row of the same banks, sent 0 to 15 port cycles after A's last data flit
     - For some delay, B's first read wants the bank that A writes in that cycle. The read must wait a cycle, or B adds its products to stale data.
   * - range drop in a burst
     - headers with base + length of 257 between the first and the last message of windows that they overlap, on ports 0 and 1
     - The dropped messages give no output and leave the window unchanged, and STATUS bits 0 and 1 are set.
   * - port reset in a burst
     - first, middle and last message on one four-flit window, with a port reset after 1, 3, 5 or 7 output flits (the crossbar holding the rest) or while the burst is still arriving at the link, then the whole window again from a first message, one port per round
     - The cut output is completed to its full length with 32'h7FC00000 for every sum not yet sent, STATUS bits 8 to 11 are set, and the window sent after the flush is exact. That window is queued during the flush, so it is offered in the first cycle in which ready is high again.
   * - core reset in a burst
     - the same burst on all four ports, cut by an 8-cycle core reset once while port 0's output is held at the crossbar and twice at other points, then the whole windows again
     - Nothing of a cut output appears after the reset, and the windows sent after the initialization are exact.

With one lane, two hazards that the combine unit handles cannot be reached from the ports. A following word is allocated at least eight cycles after the older word to the same address, whose read data is taken five cycles after that word's allocation, so it never meets that read in flight. Also, a flit covers four words and the word buffer holds four, so a word always lands in the slot of its bank. A later word to the same address therefore takes the older word's own slot, which is free only once the older word has issued. With two or three lanes both can occur (at two lanes a one-flit window repeats a word every four cycles), and the unit bench runs those lane counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Goal
   * - ``dispatch_latency_cycles``
     - latency
     - worst latency over the 40 idle-engine headers
     - at most 14
   * - ``dispatch_flits_per_port_cycle``
     - throughput
     - the lowest over the four ports of the flits accepted per port cycle on ``p{i}_disp`` and on ``x{i}_disp``, over 1,500 port cycles after 300 of warm-up
     - at least 0.98
   * - ``combine_elements_per_cycle``
     - workload
     - the lowest over the four ports of the combined elements accepted on ``p{i}_ret`` per ``core_clk`` cycle, over 10 us with ``x{i}_ret_ready`` high
     - at least 0.95 of LANES
   * - ``combine_lanes``
     - workload
     - LANES from the package
     -
   * - ``dispatch_two_flit_flits_per_port_cycle``
     - throughput
     - as above for 2-flit messages on port 0 alone
     - at least 0.98, checked by the bench
   * - ``top8_elements_per_cycle``
     - combine
     - the lowest over windows of 1, 2, 4 and 8 flits of the elements accepted on ``p0_ret`` per ``core_clk`` cycle, with 16 tokens of eight contributions each, from a quarter of the way in
     -

Results
-------

The twelve runs pass with LANES = 1 on the RTL of commit 1c85898 and the bench of commit 2ace9dc (``signoff run signoff/txe_top.toml --only design,bench``, 20 items with the netlist runs). Together they took 50 s of simulation wall time in that run, on a loaded machine. The same bench on the RTL of release 1.1 fails the cfg_reset run, with 8 of the 64 reads returning 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``dispatch_latency_cycles``
     - 12
   * - ``dispatch_flits_per_port_cycle``
     - 1.0000
   * - ``dispatch_two_flit_flits_per_port_cycle``
     - 0.9992
   * - ``combine_elements_per_cycle``
     - 0.9992
   * - ``combine_lanes``
     - 1
   * - ``top8_elements_per_cycle``
     - 0.9996

With one lane, eight contributions back to back on a window of one flit combine at the full LANES rate, so the adder latency does not show. The bench prints the figure and does not fail on it.

Coverage
--------

The sign-off coverage check runs every run of the level's list with line and branch coverage and asks for 90% of each at each level. The figures come from ``signoff run signoff/txe_top.toml --only coverage`` and ``signoff run signoff/txe_port.toml --only coverage``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``txe_top``
     - 99.76% (1,229 of 1,232)
     - 99.80% (508 of 509)
   * - ``txe_port``
     - 99.60% (746 of 749)
     - 99.68% (314 of 315)

The one point that no run reaches, at either level, is the adder-stage check of a following word in ``txe_combine`` (the ``if`` on ``add_valid[stage][other]`` in the issue logic, three lines and one branch). With LANES = 1 it is never true, for the reason given under mutant 19 below. A word that follows an older contribution issues at least eight cycles after it, and by then the older sum has left the adder. The check is there for larger LANES, where two contributions to one word can be in the adder at once.

Two points that the runs used to miss are now reached by directed cases: an FP32 sum that falls below the normal range (combine run), and a requester that keeps ``cfg_req`` high after the acknowledge (regs and cfg_reset runs).

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 more in control logic, and a mutant counts as caught when a run fails or hangs. A run that hits the drain time-out ends at once with ``BENCH FAIL``, so a mutant that stops the engine costs one time-out and not one per remaining step. The partition is checked with the same twelve runs through the top, with each mutant in all four partitions. The figures come from ``signoff run signoff/txe_top.toml --only bench,mutants`` and ``signoff run signoff/txe_port.toml --only mutants``.

.. list-table::
   :header-rows: 1

   * - Level
     - Part
     - Earlier bench
     - Now
     - Bar
   * - ``txe_top``
     - all modules
     - 24 of 30
     - 27 of 30
     - 26
   * - ``txe_top``
     - control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - ``txe_port``
     - all modules
     - 21 of 30 (workload run only)
     - 26 of 30, 2 more proved equivalent
     - 26
   * - ``txe_port``
     - control logic
     - 14 of 20 (workload run only)
     - 19 of 20
     - 14

With all twelve runs and before the near-cancellation case was added, the partition stood at 26 of 30 and 18 of 20. That case catches control mutant 90. A second draw (``--seed 2``) gives 30 of 30 and 15 of 20. Its mutant 19 (a flush grant taken in the same cycle as a completion, so that one tag is never reported) led to directed case 8, and its five control survivors are of the kinds described below: three change only state that one lane never uses, one lets the flush end before the last replaced sum has left ``x{i}_ret``, which the specification allows, and one (``pend_addr`` loaded in every cycle) has not been traced.

Partition survivors
~~~~~~~~~~~~~~~~~~~

The draw of the RTL with the port clock mux (commit 0075df1, ``signoff run signoff/txe_port.toml --only mutants``) leaves the same five changes as before, renumbered. The mux's two mutants in that draw are caught by directed case 9 of core_reset.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Behaviour at the ports
     - Caught by
   * - 0
     - the feed count of the combine unit reads 2 or more in the lane-enable compare
     - ``acc_addr`` carries a stale row for a bank with ``acc_ce`` low
     - not caught, see below
   * - 20
     - a following word allocated in word-buffer slot 0 keeps the ready bits of the slot's previous word
     - none reachable, see below
     - not caught
   * - 22
     - bit 3 of bank 0's row on ``acc_addr`` inverted
     - bank 0 uses another row at every read and write alike
     - not caught, see below
   * - 24
     - bank 1's read data is taken for word-buffer slot 3 whenever the return pipeline names slot 3
     - none reachable, see below
     - not caught
   * - 90 (control)
     - bit 1 of the adder's normalizing shift inverted for shifts of 18 and more
     - a nearly cancelled sum leaves with the wrong exponent
     - combine, near-cancellation case
   * - 103 (control)
     - the combine unit decodes return headers in the first cycle of a flush
     - a range-dropped header that reaches the combine unit in exactly that cycle sets STATUS bit *i*
     - not caught, see below

No test at the ports of ``txe_top`` can catch the other five.

The draw of the gated RTL (commit 5deef3e, the partition's ``signoff run --only mutants`` of the landing checks) gives 26 of 30 and 19 of 20, the scores of release 1.0. Its survivors 0, 21, 23, 25 and 103 are the changes of mutants 0, 20, 22, 24 and 103 above, renumbered. A draw of an earlier draft of the gates left one more control survivor: bit 2 of the fourth entry of the staging unit's key queue (``u_stage.u_keys``) loaded on every cycle. That entry holds a key only when four headers wait for slot grants at once, which the bench never builds, so the gap stands for the key queue even where the draw misses it. No mutant of the current draw falls on a gate's enable. One that kept a FIFO entry's gate closed would lose that entry's data, which the scoreboard compares, and a queue gate that misses a push stops every run on the assertion ``push_inside_ahead``, which the fault ``tests/cases/gating/stage_push_ahead.patch`` of the partition's sign-off configuration shows.

- Mutant 0. With LANES = 1 the feed count is 0 or 1, and the mutant changes the lane enable only when it is 0, that is when the flit buffer is empty. Nothing is fed in such a cycle, so no word, product or bank access changes. The only effect is on the read row that the partition drives for a bank it does not access, because the address register loads every cycle. The top's bank stage and the macro ignore the address while the enable is low.
- Mutant 20. With one lane the adder takes one element a cycle in stream order. Two contributions to one accumulator word are at least eight elements apart in that stream, because every message covers whole flits of four words. A following word therefore issues at least eight cycles after the older contribution to the same half, when the older sum has already passed the last adder stage and been copied into the following word. Its ready bits only repeat what in-order issue already ensures. We ran the twelve runs with this change made in every slot of every port, with an assertion on the adder-stage check, and all of them passed without the check ever firing.
- Mutant 22. Reads and writes of bank 0 both go to the other row, so the accumulators keep their values under another row number. They are reached only through the partition, so no output changes.
- Mutant 24. A word's slot in the word buffer always equals its bank. A flit is four words in banks 0 to 3 in order, every message covers whole flits, and the four-slot buffer starts at slot 0 after every reset and flush. The read pipeline of bank 1 therefore names slot 1, or slot 0 when no read is made, and never slot 3. The same assertion run checked this in every cycle of the twelve runs.
- Mutant 103. The real design drops a header that reaches the combine unit in the first cycle of a flush, while the mutant decodes it, which changes an output only for a range-dropped header. The specification lets the flush start anywhere within 5 port cycles plus 24 ``core_clk`` cycles of the reset, and a header that arrives one cycle before the start sets the bit in both designs. The bench therefore leaves the bit open in this case, as the table of open orders says.

Top-level survivors
~~~~~~~~~~~~~~~~~~~

The draw follows the text of each expression, so RTL edits between runs renumber some mutants. On the RTL with the port clock mux (commit dbb1650), ``signoff run signoff/txe_top.toml --only mutants`` leaves mutants 13, 22 and 101, the same changes as mutants 11, 20 and 101 of the first draw. Its mutant 21 changes the port clock mux and shows only in scan mode, so it survived while the bench held ``scan_mode`` at 0. The table lists every survivor of the first draw and mutant 21 of the current one, with what the bench does about each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Behaviour at the ports
     - Caught by
   * - 1
     - write-side fill level of port 3's dispatch FIFO reads 2 high
     - port 3 carries 0.87 flits per port cycle with 8-flit messages, against the stated one per port clock
     - throughput, four-port rate check
   * - 3
     - a write to 12'h120 (MSG2, read only) clears STATUS bits
     - STATUS changes on a write to a read-only register
     - regs, all-ones writes with every STATUS bit set
   * - 11
     - port 0's dispatch output stage reports idle while its output register holds a flit
     - none reachable, see below
     - not caught
   * - 20
     - port 2's port side goes live after a port reset without waiting to see the FIFOs closed
     - none reachable, see below
     - not caught
   * - 27
     - bit 2 of the word-buffer count of port 3's combine unit stuck at 0
     - with ``x3_ret`` stalled the buffer overfills and combined outputs are lost
     - crossbar, stall-and-fill case
   * - 28
     - the adder of port 3 no longer reads a denormal accumulator operand as zero
     - none reachable, see below
     - not caught
   * - 101 (control)
     - port 1's completion tracker takes a done pulse while it holds no message
     - none reachable, see below
     - not caught
   * - 103 (control)
     - the error bit of one order tag is cleared every cycle unless that tag is being read
     - an error flag that waits behind an earlier tag leaves with the error bit clear
     - port_reset, directed case 5
   * - 21 (current draw)
     - ``test_mode`` stuck at 0 in the inverted select of port 1's port clock mux, so that in scan mode the port side is clocked by ``core_clk`` OR ``port_clk1``
     - with ``port_clk1`` held high in scan mode, port 1's port side has no clock edge, and its readies stay high through the port reset
     - core_reset, directed case 9

Four survivors change nothing that the interface specification lets a legal input reach, so we give the reason here and add no test for them.

- Mutant 11. The output register holds a flit with no data left to send only when that flit is the last data flit of a message that has not been accepted. That message still has an entry in the completion tracker, and the entry cannot complete before the crossbar has accepted the flit and returned its done pulse. The flush therefore cannot end early, because the tracker is not empty. Directed case 6 holds exactly this state and passes with the mutant.
- Mutant 20. The port side stays in reset for the 8 port cycles of the minimum pulse plus the 2 of its reset synchronizer. The close takes about 8 port cycles for the round trip (3 port cycles until the live flop falls, 3 ``core_clk`` cycles until the core closes the FIFOs, and 2 port cycles back through the synchronizer). The port has therefore already seen the FIFOs closed when its reset ends, and the core cannot reopen them while the port is not live. The only difference left is that the port goes live one port cycle earlier, which the specification leaves free. Directed case 7 sweeps the second reset across the reopening and passes with the mutant.
- Mutant 28. The accumulator operand of the adder is either -0 (first and only messages), a sum forwarded from the adder, or a word read from a bank. Every word written to a bank is an adder result, which never has a denormal encoding because denormal results are flushed to zero. The mutant differs only for a denormal operand, which only uninitialized bank contents could hold. The specification leaves those undefined, so no check can depend on them.
- Mutant 101. A done pulse while the tracker is empty would be a pulse for a flit that was never accepted, which the crossbar must not send. The tracker entry of every message is written when its header enters the output stage, before any of its flits can be accepted.

Held flag bus
-------------

The flag bus has a two-entry register slice at the pins. Before commit 28b2342 the flag sequencer freed a tag when a flag entered the slice, not when it left on ``xf``. With ``xf_ready`` held low and done flags waiting, up to two more messages were granted, so 66 headers left with 64 flags outstanding, two tags were reused while their flags were still outstanding, and OUTSTANDING read up to two low. The interface specification allows neither. The case (70 one-flit messages on ports 2 and 3 with ``xf_ready`` low) failed on that RTL with

.. code-block:: text

   ERROR 18465000 ps [port_reset] x2_disp tag 54 of message 3026 is still held by message 2963
   ERROR 18922000 ps [port_reset] 66 headers left with the flag bus held, expected 64

The slice now returns a pulse for each flag that leaves, and that pulse frees the tag. The case is part of the port_reset run (``+flags_held``), since no other run fills the order table while done flags wait behind a low ``xf_ready``.

Not covered
-----------

The bench does not exercise scan shift (``scan_en`` high), which has its own shift simulation, and it cannot reach a counter wrap at 2\ :sup:`32`. It checks only the LANES of the build. The start of a port flush is bounded by the margins in the table above rather than to the cycle, because the specification gives no cycle for it. Unmapped addresses are covered by the 182 addresses one address bit away from a mapped register, not by all 1,000 or so unmapped word addresses, to keep the regs run short. The bench does not check that ready is high whenever the FIFOs have room, because the specification only states the dispatch rate.
