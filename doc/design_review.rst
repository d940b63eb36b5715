Design review
=============

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. Each row below is a fault they could show with a concrete case, the fix now in the plan or the Interface specification, and the bench run, sign-off check or project script that covers it. Bench runs are named by their plusargs as the verification plan lists them. The last column says whether that coverage exists in the repository yet.

A second review of the revised plan found the four faults R2-1 to R2-4, all in the reset behaviour of the dispatch path. Their fixes are in the Interface specification, section Resets and section Crossbar dispatch output.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Exists
   * - DR-1
     - serious
     - With a read-to-write distance of about 9 cycles, a one-cycle gap in the return flits or a second message right behind the first puts a read and a write in one single-port bank in the same cycle, and one access is lost.
     - Each cycle the read bank is compared with the banks being written. On a match the write goes first and the read waits a cycle.
     - bench run +test=combine_hazards (return gaps of 0 to 7 cycles, back-to-back messages at every bank alignment, sums against the model) and an assertion that no bank sees two accesses in one cycle
     - no
   * - DR-2
     - serious
     - The word schedule only worked for LANES = 2 and an even element base. LANES = 1 or 3, or an odd base, reads a word while its own earlier write is in flight, and LANES = 3 needs two reads in one cycle.
     - The return base is in whole flits. Each word is read once and written once per message through a word buffer, and a cycle can hold two reads and two writes on four banks.
     - the bench at the chosen LANES, and +test=combine_hazards rebuilt at the other two values by a project script
     - no
   * - DR-3
     - serious
     - A registered ready on the slot request lets one request be granted twice. The key's index advances twice, the next header takes the wrong slot, one tag is never reported, and after 64 grants all granting stops.
     - Requests are one-cycle pulses against four credits per port, with a 4-entry request queue per port at the top and no ready.
     - bench assertion that each port's grants equal its requests, and +test=slot_hazards (one port sending same-key headers back to back)
     - no
   * - DR-4
     - serious
     - Two outstanding requests per port give 0.4 grants per core cycle, below the 0.44 that 2-flit messages need at one flit per port clock, and less again once boundary registers are added.
     - Four credits per port, which give 0.8 grants per cycle at a 5-cycle credit loop and 0.5 at 8 cycles.
     - +test=dispatch_rate (2-flit messages on one port) and +test=workload (8-flit messages on all four ports, figure ``bench_dispatch_flits_per_port_cycle``)
     - no
   * - DR-5
     - serious
     - A flag on ``xf_*`` can reach the receiver before its data, because the crossbar does not order ``x{i}_disp`` against ``xf_*`` and acceptance by the crossbar is not a write.
     - New input ``x{i}_disp_done``, one pulse per data flit written at its destination, in acceptance order. A tag is done when its last data flit is done.
     - +test=flag_order (crossbar model with random completion delays, scoreboard check that every flag follows all of its slot's completions)
     - crossbar model written, run no
   * - DR-6
     - serious
     - A register-port or initialization write to the slot table is lost under traffic when a grant that read the entry earlier writes back over it, and the forwarding compare never sees it. Under full traffic such an access can also starve.
     - These accesses enter the grant pipeline as a fifth requester, and a pending one wins the next arbitration.
     - +test=slot_hazards (a TCMD write to a key under full traffic on that key, checked against the outcome in the Interface specification)
     - no
   * - DR-7
     - serious
     - A core reset alone breaks the message framing. The link layer is not reset and resumes in the middle of a message, and its next data flit is parsed as a header.
     - The port side keeps the framing itself from each header's length, cleared only by the port reset, and drops the rest of a cut message.
     - +test=core_reset (core reset in mid-message on each port, then a whole message checked)
     - no
   * - DR-8
     - serious
     - A sweep of a reset port's flags at the top can release a flag before its zero-filled data is written, or after its tag has been reused by another port.
     - No sweep. The flushing partition reports every tag that it holds or is granted as done with the error bit, and a started message only after its last flit is done.
     - +test=port_reset (port reset in every cycle of a message with the crossbar stalled, checks that no flag precedes its data and that no tag is released twice)
     - no
   * - DR-9
     - serious
     - Back-to-back contributions to one window (the top-k outputs of one token) stall each word for the whole read-to-write loop, so short messages combine at about 0.8 elements per cycle with LANES = 2.
     - A read of a word whose write is in flight takes the sum from the adder output. The combine unit description states the rate and the message length below which the adder latency shows.
     - +test=workload with top-8 contributions back to back on one window, goal ``combine_rate_per_lane``
     - no
   * - DR-10
     - serious
     - The area estimate left out the flops. About 4,200 flops a partition at 0.3645 um2 need a 5,400 um2 core, not 4,700, and the bank row no longer fitted the partition pitch.
     - Partition about 87 x 62 um on a 93 um pitch, top about 366 x 183 um, both derived again from the first synthesis and fixed at RTL freeze.
     - the floorplan check script in CI (utilization, channels, bank row, pin sides) and the measured utilization in the README
     - no
   * - DR-11
     - serious
     - The top's hold-buffer share comes near its 10% limit, because the macros ask 50 ps of hold at every corner and 1,342 SRAM inputs fed straight from register stages need delay cells each.
     - The SRAM clock pins are clocked about 50 ps ahead of their register stage.
     - the per-level hold-buffer share report, and sign-off hold at FF (``signoff`` check slack)
     - sign-off check yes, report no
   * - DR-12
     - serious
     - The top's clock insertion was planned at exactly 350 ps, which the 5% late derate pushes over the limit.
     - Flops at about 290 ps at both levels and SRAM pins at about 240 ps.
     - the project's clock insertion and skew script at SS, per level and from root to partition flop
     - no
   * - DR-13
     - serious
     - In shift mode one test clock drives every root, and port and cfg trees much shorter than the core tree give 130 to 250 ps of skew on crossing and chain paths, which costs hold buffers.
     - The ``port_clk`` and ``cfg_clk`` trees are built to the core tree's insertion.
     - sign-off hold in ``shift`` at FF (``signoff`` check slack) and the hold-buffer share per level
     - sign-off check yes, report no
   * - DR-14
     - minor
     - A BF16 product can leave the FP32 range. An exponent sum without a range check wraps, so 2^-130 reads as 2^126.
     - The multiplier saturates to infinity and flushes to zero.
     - +test=combine_edges (products at both range edges)
     - no
   * - DR-15
     - minor
     - A ring made smaller under traffic issues an index outside the ring, and a return base near 2,048 with a long message wraps into row 0 of another window.
     - The index is masked by the ring size. A header that runs past element 2,048 is dropped and sets a range-error bit.
     - +test=slot_hazards (RING written under traffic) and +test=combine_edges (base plus length above 256)
     - no
   * - DR-16
     - minor
     - The IR split favoured the wrong level. A partition fed on its pins drops about 0.2%, while the top's bump feed binds.
     - 0.5% in a partition and 2.5% at the top.
     - ``signoff`` check ir at both levels, with the top fed from its bumps
     - sign-off check yes, bump sources no
   * - R2-1
     - serious
     - A port reset released the flag of a message that had been fully sent to the crossbar before its data had been written.
     - Done tracking is kept for every message whose header the crossbar accepted, and only tags whose header was never sent are reported at once.
     - +test=port_reset, and ``make model`` (the dispatch message model, whose fault variant 1 shows that the check can fail)
     - model written, bench no
   * - R2-2
     - serious
     - A port reset during a last combine message delivered zeros as valid sums.
     - The sums not yet sent are the quiet NaN 32'h7FC00000, and STATUS bit 8 + *i* is set.
     - +test=port_reset with a combined output in progress
     - no
   * - R2-3
     - serious
     - The port-reset flush had no defined end, so an old grant could reach a new message.
     - The flush ends only when all request credits have returned and every started message is complete. Both port readies stay low until that end has been synchronized back.
     - +test=port_reset (first flit after the flush), +test=reset_overlap, and ``make model`` (fault variant 2)
     - model written, bench no
   * - R2-4
     - serious
     - A core reset left the crossbar holding a cut message and done pulses that matched new flits.
     - ``core_rst_n`` also resets the engine's crossbar interfaces, and no done pulse for a pre-reset flit may arrive after the reset. This is an integration requirement.
     - bench assertion in the crossbar model that no done pulse for a pre-reset flit arrives after reset, +test=core_reset, and ``make model`` (fault variant 3)
     - model written, bench no
