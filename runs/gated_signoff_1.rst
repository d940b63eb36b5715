First gated sign-off (P16)
==========================

Run P16 is a ``make signoff`` of commit 5deef3e on a clean clone beside the project checkout, with an empty ``build/``, at 8 flow threads and ``-j 8`` for sign-off, started at 17:34 on 2026-12-26. Commit f904580 (the partition's shift budget for ``scan_en``, which CI's early check had failed on) was pulled into the clone before the partition's sign-off started. It changes only ``signoff/txe_port.toml`` and documents, none of which the flow reads. The partition was built and signed off. The top's flow was stopped in detailed routing (run T12), so that the fixed build that followed had the machine to itself.

The partition's verdict:

.. code-block:: text

   SIGNOFF FAIL txe_port (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels

``lock`` passed (3 of 3 items), as did the power goal, the fault of the staging gates, mutants (26 of 30 and 19 of 20), coverage, the bench on the gated RTL, gatesim, equivalence, crossings, clocks, DRC, LVS and IR.

Power
-----

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   figure power_breakdown_txe_port_mw 18.398

.. list-table::
   :header-rows: 1

   * - txe_port at the workload
     - Release 1.0 (P14)
     - P16
   * - total
     - 25.52 mW
     - 18.40 mW (goal 20.4 mW)
   * - clock tree
     - 9.62 mW
     - 6.03 mW
   * - flops
     - 10.85 mW
     - 7.35 mW
   * - combinational
     - 5.05 mW
     - 5.02 mW
   * - flops of ``u_stage``, ``u_disp_fifo``, ``u_ret_fifo``
     - 1.60, 1.36, 1.24 mW
     - 0.56, 0.44, 0.13 mW

The flops' figure of ``u_combine`` (4.38 mW) is unchanged, as the plan expected, and is now the largest part.

Misses and their causes
-----------------------

.. code-block:: text

   fail setup/func/SS: -0.051529 ns (at least 0), u_disp_fifo.rd_gray[2]$_SDFFE_PN0P_/QN to u_stage.u_stage.storage[64]$_DFFE_PP_/D; 50 of 14438 endpoints miss, by 1.684 ns in all
   fail setup/shift/SS: -0.79213 ns (at least 0), scan_en to u_disp_fifo.g_entry[5].g_gate[1].u_gate.u_cell/SE; 137 of 14576 endpoints miss, by 84.6 ns in all
   fail hold/shift/FF: -0.002367 ns (at least 0), acc_rdata[138] to u_combine.rdata_q[138]$_DFF_P_/D; 22 of 14575 endpoints miss, by 0.02094 ns in all
   fail slew/func/FF: 4 pins over; worst _51248_/B 0.3209 ns (at most 0.32), _51250_/B 0.3207 ns (at most 0.32)

- Setup in func. Inside a gated staging entry the write select was the shared ``do_push``, because the entry's address decode had moved into its gate's enable. Synthesis gave that one net 1,032 loads, and its buffer tree took about 450 ps from the read pointer to the entry's multiplexer. Each entry now keeps its own select (``do_push`` and the write address), as it had without the gate.
- Setup in shift. The shift SDC gave ``scan_en`` the 3.75 ns of the other inputs, and its buffer tree to about 7,300 SE pins adds some 600 ps at SS before the gates' test-enable checks. ``scan_en`` now has 1 ns outside in shift, with an entry of its own in the partition's sign-off configuration.
- Hold in shift at FF. An input's budget counts from the register nearest its tree's mean, and the rows of ``u_combine.rdata_q`` sit on a late branch. The flow's shift ECO repaired only paths between the two trees. It now also repairs paths inside one tree and from inputs, with a delay cell at the capture pin. On a copy of P16's ``17_final`` that stage put in 374 cells and left shift hold at FF at +10.0 ps, and the func ECO after it took func setup from -10.4 to +12.0 ps.
- Slew at FF. One 73-load net, which the func ECO's wide-net split had passed under 85% of the limit, read 0.9 ps over once the ECO route had rewired it. The split now starts at 75%.
- ``record`` fails because the figures moved, as intended (power 25.65 to 18.40 mW, cell area, wire length). It is renewed from the signed-off build.

Clock figures of the partition from sign-off, against release 1.0 (P14):

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - P16
   * - ``clock_latency_ns`` (mean arrival, SS)
     - 0.212
     - 0.194
   * - ``clock_skew_ns``
     - 0.036
     - 0.040
   * - ``port_skew_ns``
     - 0.011
     - 0.023
   * - ``clock_slew_ps`` (TT, limit 60)
     - 18.1
     - 50.1

The clock-pin slew rose because a 16-flop gate drives its flops directly, where a leaf buffer drove 9 or 10. It stays under the limit.

The fixes are commit 23c0440. The next build (P17, T13) is made from it.

Not run
-------

The top's sign-off, the hand-off views and the own scripts did not run in P16.
