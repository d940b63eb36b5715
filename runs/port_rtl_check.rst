RTL check of txe_port and the memory passes of synthesis
=========================================================

The sign-off check ``rtl`` compares the partition's final netlist with its RTL, register by register, after pairing every flop with an RTL register of the same name. On the routed partition it failed with 8 of 580 outputs and 3,818 of 6,991 register next states reported as different. The netlist itself is correct: ``equiv`` proves the synthesized netlist equal to the final one, and with the synthesized netlist in place of the final one ``rtl`` proves all 580 outputs and 7,185 registers.

Cause
-----

The slang front end turns every unpacked array into a memory, and the ``memory`` pass inside Yosys's ``synth`` reshapes the small arrays of the combine unit before ``memory_map`` turns them into flops. ORFS then names each flop after the reshaped word, so the name no longer says which RTL element the flop holds:

- ``opt_mem`` drops the eight constant-zero low bits of ``add_prod`` and numbers the rest from 0, so the flop named ``add_prod[0][0]`` holds RTL bit 8.
- ``memory_share`` and ``opt_mem_widen`` merge the words of arrays written at fixed indices. ``ent_prod`` (4 words of 48 bits) becomes 2 words of 96, so the flop named ``ent_prod[1][0]`` holds RTL ``ent_prod[2][0]``, and slots 1 and 3 end up under names that the RTL does not have (``ent_prod[0][48]`` and up). The pipelines ``mul_valid``, ``mul_slot``, ``mul_half``, ``add_valid``, ``ret_valid`` and ``ret_slot`` collapse to one wide word each, so ``ret_slot[0][10]`` holds stage 1, bit 2.
- ``memory_dff`` merges the read-address flops of 12 read ports (the word buffer, the output queue, the return buffer, the tracker, grant and staging queues) into the memories, and ``memory_map`` builds them again as 14 unnamed flops (``_65438_`` to ``_65451_``).

The check pairs by name, so these flops got the wrong partner or none: 150 flops of the netlist and 210 registers of the RTL were left without one. The points reported as different are the combine unit's issue, adder and output registers downstream of them, up to ``acc_we`` and ``elem_port_n``, and the rest were unmatched.

The check also tries a match by behaviour alone, and that attempt is what proved the synthesized netlist. On the final netlist it gave up. It takes the start value of a register without reset from 64 random runs of the reset sequence, separately in each design. The adder flop ``u_combine.g_add[0].u_add.ad_raw[26]`` sits at the hidden-bit position of the unnormalized sum and is nearly always 1, so it read 1 in all 64 runs of the final netlist and started at 1 there, but at 0 in the RTL. The two copies then never match, and 1,195 registers of the adder loop stay unpaired on each side. The final netlist has three more inputs (the scan inputs) and other gates, so it gets another random draw, which is why the same logic passes on one netlist and fails on the other.

Fix
---

Synthesis now maps every register array to flops as written, in the canonicalize step (``SYNTH_CANONICALIZE_TCL`` in ``flow/config/txe_port.mk``, running ``flow/scripts/synth_memories.tcl``), before the memory passes can reshape it. Each flop then carries the name of its RTL element, the check pairs all 7,134 flops by name, and the proof no longer depends on the match by behaviour. The RTL is unchanged.

Results
-------

Both builds ran the same flow scripts with four threads through hold repair (``14_hold``), and the checks read that database in place of the final one. Timing is the flow's own estimate at SS, before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rtl`` on the synthesized netlist
     - passes, by the match on behaviour
     - passes, by name, 7,147 registers
   * - ``rtl`` after hold repair
     - 8 outputs and 3,818 registers differ
     - 580 outputs and 7,147 registers proved
   * - ``equiv``, synthesized to hold-repaired
     - passes, 7,148 registers
     - passes, 7,134 registers
   * - ``crossings`` after hold repair
     -
     - passes
   * - Flops
     - 7,148
     - 7,134
   * - Synthesized cells, area (um2)
     - 36,780, 4,737.2
     - 36,599, 4,731.0
   * - Setup WNS after repair, after hold repair (ps)
     - 5.1, 7.5
     - 5.1, 12.2
   * - Hold WNS after hold repair (ps)
     - 4.5
     - 5.2
   * - Hold buffers
     - 1,655, 2.72%
     - 1,626, 2.67%

The 14 flops fewer are the address copies that ``memory_dff`` made. The other differences are within the spread we see from any small change to the synthesized netlist.

Routing, the final database and a whole sign-off run of the new netlist were not run here.
