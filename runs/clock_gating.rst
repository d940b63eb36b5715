Clock gating trials (P15)
=========================

Run P15 is a series of partition builds from synthesis to the hold stage (``14_hold``), all on the gated RTL, that decided how the clock tree stage treats the gates. Each trial changed one thing in ``cts.tcl`` or ``shift_hold.tcl`` and was judged at the clock tree and hold stages, before any routing. Figures are the flow's own clock report at SS on placement parasitics (``FLOW: clock ...`` lines), and the split into gated and ungated registers comes from the same measure over the registers behind a gate and the rest. The trials ran at 10 threads, the release build at 8.

What went wrong first
---------------------

With 16-flop gates on every FIFO, staging and return buffer entry and the stock call of ``clock_tree_synthesis``, the builder put the gates' clock pins on a tree of their own for each clock (``Clock net "port_tree_clk" for macros has 128 sinks``), put a root buffer and one branch level under every 16-flop gate, and then balanced the rest against that:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock port_clk
   [INFO CTS-0036]  inserted 10 delay buffers
   FLOW: built clock core_clk   sinks  4791  insertion mean  188.3 min  176.7 max  198.2 ps  spread  21.5 ps
   FLOW: built clock port_clk   sinks  2359  insertion mean  254.3 min  229.9 max  267.2 ps  spread  37.3 ps

The port tree came out 70 ps later than in release 1.0, because its 311 ungated registers were delayed to the depth of the 2,048 gated ones. In shift that offset is skew on every crossing and across the hierarchy, where release 1.0 left 23.7 ps.

The same build showed that the shift SDC, which held ``scan_en`` at its port, left every gated flop unclocked in shift: OpenSTA passes no clock edge through a gate whose test enable is held high, and the arrival at ``u_disp_fifo.storage[389]/CLK`` read ``-INF``. The SDC now holds the scan flops' SE pins instead (Design review, row G-2).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk mean / min / max (ps)
     - port_clk mean / min / max (ps)
     - Outcome
   * - release 1.0 (P14)
     - no gates
     - 176.3 / 171.7 / 181.0
     - 184.3 / 172.5 / 191.4
     - reference, at ``12_cts``
   * - a
     - stock tree builder
     - 188.3 / 176.7 / 198.2
     - 254.3 / 229.9 / 267.2
     - port tree 70 ps late, dropped
   * - b
     - only the root nets built, each 16-flop gate drives its flops
     - 186.2 / 176.0 / 205.8
     - 209.2 / 182.2 / 225.0
     - gated port flops 28 ps after the ungated ones
   * - c
     - b, with the port clock mux sized up to AO21x2
     - 186.2 / 176.0 / 205.8
     - 179.9 / 153.0 / 195.7
     - at ``14_hold`` setup -11.1 ps: an input budget counted from a late gated flop, and 4.87% hold buffers
   * - d
     - gates lent their flops to the root net for the build and were hung one level up afterwards
     - 183.3 / 166.8 / 214.4
     - 197.4 / 168.8 / 210.5
     - gated flops 14 to 18 ps late, setup -43.3 ps at ``14_hold``, dropped
   * - e
     - one gate per entry everywhere, stock builder
     - 185.3 / 175.3 / 195.5
     - 257.8 / 243.8 / 265.5
     - core tree fine, port tree 70 ps late again and four balance buffers in shift
   * - f
     - c with whole-entry gates on the core side (trees built under them), gated and ungated parts balanced on each tree, the shift stage balanced on ungated registers with a fitted step
     - 183.8 / 170.2 / 190.4
     - 166.7 / 159.1 / 180.6
     - kept

Trial f at the hold stage, against release 1.0 at the same stage:

.. list-table::
   :header-rows: 1

   * - ``14_hold``
     - release 1.0 (P14)
     - trial f
   * - setup WNS at SS
     - +12.8 ps
     - +13.3 ps
   * - hold WNS
     - +7.3 ps
     - +8.6 ps
   * - core_clk mean / max
     - 197.0 / 201.6 ps
     - 188.1 / 194.6 ps
   * - port_clk mean / max
     - 184.3 / 191.4 ps
     - 166.7 / 180.7 ps
   * - shift balance buffers
     - 1
     - 1
   * - hold buffers
     - 2.66% of cell area
     - 5.28% of cell area

The shift stage first put a fixed BUFx2 on the core tree's root, whose load is now three tree roots, and that step overshot. The next two steps went on the port tree, and both trees ended 20 to 35 ps later than they needed to be (core 231.3 ps, port 236.9 ps in shift). A step now takes the buffer size, BUFx2 to BUFx12f, that brings the two means nearest, and trial f needed one.

The core tree keeps its latest flops 7 ps earlier than release 1.0, so skew across the hierarchy should not grow. The spread inside the partition is about twice release 1.0's (20 against 9 ps on core_clk), and the hold buffers doubled, most of them on the FIFO write data, whose gated flops stand a gate delay after the frame unit's registers. Both stay well under their limits (80 ps and 8%), and the routed figures come from the sign-off run.

Not checked here
----------------

The trials stopped at the hold stage. Routed timing, the clock figures on the routed layout, power and the hold-buffer share at sign-off come from the full run that followed.
