txe_port closure: link budgets, hold at the accumulator inputs, and a timing ECO
==============================================================================

Run P5 left the partition with eight failing sign-off checks. Runs P6 and P7 took it through the whole flow again with the fixes below. P6 ran the flow of commit 54540c5 on the RTL of 5c8459b, P7 the flow of commit 032ada1 on the frozen RTL of 28b2342, with the register arrays mapped to flops in synthesis. Both ran with 6 threads while other runs shared the machine.

Link-layer budgets
------------------

The top has no ``port_clk`` register of its own, so ``at_mean_arrival`` there counts the ``p*`` budgets from the clock pin. The partition counted the same budgets from the mean arrival at its own registers, about 170 ps later, so its timing views asked about 106 ps of hold after the ``port_clk`` pin on every link input, and the top missed hold on them by 77 ps. The partition's link-layer budgets now count from its ``port_clk`` pin (``against = "pin"`` in its sign-off configuration). The first hold read after the tree shows the cost, which the partition now pays itself::

    worst slack min -166.32            (P6, after clock_tree_synthesis)
    [INFO RSZ-0032] Inserted 1105 hold buffers.
    FLOW: hold buffers 1105, 112.8 um2, 1.98% of 5696.7 um2 of cells

Sign-off's clocks check accepts the pin-referenced ports, and its port skew check still judges the registers of the other ports.

Hold at the accumulator inputs
------------------------------

After the func hold repair of P6, 318 ``acc_rdata`` inputs still missed hold at FF by up to 6.9 ps, and ``repair_timing -hold`` made no move on them in 620 iterations (RSZ-0064), with 97 ps of setup slack at SS on the same paths::

     12.8  110.2 v hold3683/Y (BUFx4_ASAP7_75t_SL)
     13.6  123.9 v input2164/Y (BUFx4_ASAP7_75t_SL)
      0.4  124.3 v u_combine.rdata_q[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      ...
     -6.9   slack (VIOLATED)

``flow/scripts/mend_hold.tcl`` now puts an ``HB1xp67`` delay cell right at each capturing pin that still misses, where the setup slack at SS leaves at least 40 ps. On the P6 database it took hold from -6.9 ps to +0.05 ps with 81 cells. The hold and global-route stages run it after each hold repair, and P7 ended the hold stage at +5.5 ps.

Slew, IR drop and structure
---------------------------

``repair_design`` now runs before the clock tree, after the boundary registers have moved to their pins, and again in each repair round at global route. M5 straps went from a 5.4 um to a 4.32 um pitch. Two ``[[allow]]`` entries name ``evt_elem[1]``, constant at one lane, and ``scan_mode``, which no cell of the partition reads. On P6 (before the ECO) sign-off then read:

.. code-block:: text

   PASS  structure, grid, crossings, clocks, sdc, constrained, exceptions, corners, parasitics
   ir      drop/VDD 0.57% -> pass at the 4.32 um pitch
   fail slew/func/SS: 226 pins over; worst u_combine.acc_wdata_n[44]$_DFF_P_/SI 0.4352 ns (at most 0.32)
   fail setup/func/SS: -0.040569 ns, u_combine.buf_row[0][2]$_DFFE_PP_/QN to u_combine.buf_data[1][46]$_DFFE_PP_/D
   fail hold/func/FF: -0.009132 ns, acc_rdata[49] to u_combine.rdata_q[49]$_DFF_P_/D

The slew misses that remained were on scan links and long nets whose routed RC read over the placement estimate, which the ECO below repairs on the extracted parasitics.

Setup at global route
---------------------

P6 read -78.3 ps at global route and -17.4 ps after two repair rounds. Its worst path is a deep cone in the combine unit's word buffer, from ``buf_offset`` through the word-address compares to the buffer's shift select, which drives 89 loads through one ``BUFx10``::

    89   79.1   99.7   39.5  834.2 ^ place1012/Y (BUFx10_ASAP7_75t_SL)
     5    4.3   31.8  131.1  965.2 ^ clone4685/Y (BUFx4_ASAP7_75t_R)
                             -17.4   slack (VIOLATED)

A trial on the P6 hold database set a fanout limit of 24 for the repair at global route. It inserted 1,120 buffers in 716 nets and chained ``BUFx2`` fanout buffers on the flush control's path into the return buffer, which made setup worse (-85.0 ps after the first round, -58.0 ps after the second). We dropped it. P7, with the arrays mapped to flops in synthesis, read +12.1 ps after the repair rounds at global route, and lost 36 ps in detailed routing (-23.6 ps after fill and extraction).

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` reads the routed and filled database with its extracted parasitics, removes the fill, repairs slew (15% margin), setup (3 ps) and hold (3 ps, then delay cells at the pins), legalizes only the new and resized cells, and routes the result again in a session of its own (``eco_route.tcl``), after which the final stage fills, extracts and reports once more. Two faults shaped it. Run in the same session as the parasitics, the router ended clean and then stopped in its post-processing with a Tcl error (ambiguous command name), before the database was written. With only the touched nets taken up, it stopped in its second pass with DRT-1231 on the scan-enable pin of a flop that no edit had touched, as the sign-off notes warn. Every signal wire is now taken up, and the router starts again from the guides.

On P7 the edits repaired 581 nets' worth of cells at SS with the stale parasitics of the extraction, and the route afterwards took ten passes from 19,402 markers to none. The final stage then read setup 10 ps better than before the ECO, though not the +3.2 ps that the edits had estimated:

.. code-block:: text

   FLOW: before, slow setup WNS -23.6 ps, hold WNS 23.8 ps
   FLOW: before, fast setup WNS 94.4 ps, hold WNS 3.7 ps
   FLOW: edited, slow setup WNS 3.2 ps, hold WNS 23.8 ps
   FLOW: slow setup WNS -13.7 ps, hold WNS 25.0 ps        (after the ECO route, fill and extraction)
   FLOW: fast setup WNS 96.8 ps, hold WNS 1.8 ps

The worst path left runs from the adder's address pipeline to the older-sum register, through the address compares and a 100 ps ``NOR2x1`` at the end of a long select wire::

   143.9  329.2 ^ u_combine.add_addr[3][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    31.9  853.8 v place1090/Y (BUFx10_ASAP7_75t_L)
    36.6  890.3 v wire5310/Y (BUFx16f_ASAP7_75t_R)
   100.4  990.8 ^ _50197_/Y (NOR2x1_ASAP7_75t_R)
           -13.7   slack (VIOLATED)

A first ECO attempt on P7 stopped in the final stage with DPL-0033. The ECO had locked every cell that existed before the edits, resized ones too, so 80 flops sized up to ``SDFHx2`` overlapped their neighbours. Only cells whose master is unchanged are locked now.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Hold buffers
   * - P5, routed
     - -32.6
     - -705
     - -5.2
     - 38,255
     - 611 (1.10%)
   * - P6, routed
     - -40.6
     - -577
     - -9.2
     - 39,211
     - 1,452 (2.58%)
   * - P7, routed
     - -23.6
     - -101
     - +3.7
     - 39,483
     - 1,914 (3.15%)
   * - P7 after the ECO
     - -13.7
     - -62
     - +1.8
     - 39,646
     - 1,914 (3.15%)

The hold buffers rose with the link-layer budgets, which now put the hold delay of the 258 link inputs inside the partition, and stay well under the 8% limit.

Not done
--------

- A second ECO round was tried by hand on a copy of the ECO's result (the same three scripts, with its database taken as the routed input). Its edits touched 131 nets and estimated +3.1 ps, and after its route setup read -9.2 ps at SS (TNS -11 ps), hold +3.0 ps at FF. That is 4.5 ps better than one round and still short, so the flow keeps one round and the partition stays at -13.7 ps.
- The worst setup paths all lie in the combine unit's address compares, which decide in one cycle whether a word's older sum is still in flight. A register stage there is an RTL change after the freeze and has not been made.
