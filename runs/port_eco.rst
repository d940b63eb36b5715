Timing ECO on the routed partition
==================================

Run P9 failed two checks of the partition's sign-off after its ECO round: setup at SS by 7.1 ps on four endpoints, and slew on 41 to 48 pins at SS, TT and FF. Both came from the same place. The ECO stage ran ``repair_design`` and ``repair_timing`` with no parasitics source for the nets it edited, so those nets were timed with wire-load models and almost no wire (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). Its estimate of +4.1 ps read -7.1 ps once the partition was routed again. The slew misses were the loads of two placement buffers with 93 and 65 loads (``place1164``, ``place1861``), whose routed trees are longer than the Steiner estimate that ``repair_design`` buffers from. Extracting P9's ``17_final`` showed 234 pins over the limit before the ECO, and ``repair_design`` touched neither net. P9's worst setup path ran through ``place1861`` too, with 200 ps of wire delay and a 334 ps slew at ``_38240_/B``.

The stage was changed in three steps, each run on a copy of P9's ``17_final`` at 4 threads:

- It extracts the incoming layout itself, and the nets it edits are estimated from placement with the fitted layer RC. Every other net keeps its extracted parasitics.
- After ``repair_design``, each net that is still over 85% of the slew limit on its extracted wiring has its loads split by location into groups of at most 24, with a BUFx6f at each group's centre, and ``repair_design`` runs again. On P9 this found 10 nets and added 29 buffers, and the estimated setup went from -11.7 to +8.1 ps before ``repair_timing``.
- The setup margin went from 3 to 12 ps, for the 11.2 ps that P9 lost from estimate to routed result.

The first trial was routed and signed off (``signoff run --only timing,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - Trial
   * - Setup WNS at SS, func (sign-off)
     - -7.1 ps, 4 endpoints
     - -2.3 ps, 1 endpoint
   * - Slew violations at SS, TT, FF
     - 41, 42, 48 (worst 344, 357, 380 ps)
     - 0, 0, 0 (worst 307.8 ps at FF)
   * - Hold WNS at SS, TT, FF
     - +23.4, +13.8, +5.5 ps
     - +24.5, +15.0, +5.8 ps
   * - ECO route
     - 39 min at 8 threads
     - 66 min at 4 threads

The remaining path, ``acc_rdata[228]`` into ``u_combine.rdata_q[228]``, was made by the ECO itself. It had +25.7 ps at ``17_final``, and ``repair_design`` made its flop an SDFHx2_R for slew, whose setup time is 15 ps longer (32.2 against 47.2 ps), behind the hold delay cell on that input. The edit session showed 39 flops changed that way. So the stage now keeps every scan flop's cell, by making the SDF cells dont-use during the edits. Marking the registers dont-touch instead stopped ``repair_design`` with RSZ-3006 on a net that a register drives. Run again on the same copy, the edit session changed no flop, inserted 182 slew buffers and 31 split buffers, and estimated +12.4 ps of setup at SS. That version was not routed on P9. The next full run is its test.

We also tried taking up only the 480 touched nets and keeping every other wire. The detailed router then routed every net again over the kept wiring (``Completing 30% with 795794 violations``, against 4,420 for a full route) and was stopped after 11 minutes, so the stage still takes up every signal wire.

Not run on the trial: DRC and LVS of its GDS.
