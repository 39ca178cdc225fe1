gas_top scan chains and first clock tree
========================================

The top's scan stage stitched eight chains on the placed top. Chain k runs
from ``scan_in[k]`` through 989 of the top's own flops, in a band of the die
walked from east to west, into ``scan_in[k]`` of tile 0, and then through
the tiles as the RTL links them. Chain 7 starts with the 323 ring-clock
flops and hands over to the core clock through a lockup latch
(``scan_lockup_7``, a ``DLLx1`` on the ring clock).

.. code-block:: text

   make gas_top-scan THREADS=8
   flow: gas_top:   12 s: 7909 core-clock and 323 ring-clock flops
   flow: gas_top:   12 s: chain 0: 989 top flops, then the tiles
   flow: gas_top:   12 s: chain 7: 986 top flops after 323 ring-clock flops, then the tiles

The first stitch failed the flow's hold check by 81 ns at FF on ``scan_in[7]``
into the first ring-clock flop, since the ten-cycle multicycle on the scan
inputs applied across clocks. The multicycles on the scan inputs now name
the core clock as their end, and the flow's constraints leave the scan
inputs' ring-clock loads and the lockup latch's output to sign-off's shift
mode, where both clocks run in phase.

The clock stage takes the SRAM clock pins off the clock net before the tree
is built, and afterwards hangs each on the first net above its bank unit's
registers, outside any clock gate, whose arrival is at most 60 ps before
the mean of those registers. Each tile's clock pin goes where its
registers, 273.2 ps inside the tile, meet the top's mean.

.. code-block:: text

   make gas_top-cts THREADS=8
   flow: gas_top:   48 s: top registers: mean clock arrival 699.4 ps
   flow: gas_top:  220 s: hung 32 SRAM clock pins 60 ps ahead of their bank units
   flow: gas_top:  224 s: hung the tile clock pins 273.2 ps ahead of the mean, the tile's insertion delay
   flow: gas_top:  262 s: 5_cts_tree setup WNS -182.8 ps TNS -33806.7 ps (slow), hold WNS -285.1 ps (fast)
   flow: gas_top:  265 s: 5_cts_tree clock at slow: registers 391.9 to 1030.0 ps, mean 728.9 ps, port registers within 111.4 ps of the mean
   flow: gas_top:  588 s: 5_cts setup WNS -132.5 ps TNS -17647.5 ps (slow), hold WNS -120.5 ps (fast)

The tree is far from the tile's. The builder put the 304 clock gates and
the tiles on one macro tree and the 1,670 free registers on another, and
balanced them coarsely: the registers arrive from 391.9 to 1030.1 ps, the
clock gates from 516.2 to 835.6 ps, and the port registers lie within
109.7 ps of the mean, against sign-off's window of 5% of the period. The
mean insertion of about 700 ps is over twice the tile's.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
   * - Scan
     - -338.4 (the lockup latch's link, timed at 941 ps)
     - -24,974.1
     - +5.5
     - 49,919
   * - Tree built, before repair
     - -182.8
     - -33,806.7
     - -285.1
     - 
   * - After repair
     - -132.5
     - -17,647.5
     - -120.5
     - 57,822

After repair the worst setup paths are port inputs behind hold cells
(``forward_in`` into the pass-through's west stage, ``vertex_in_tvalid``
into the load and unload unit) and SRAM enables. Hold repair added about
7,900 cells and still left 120.5 ps at FF.

The tile's views came from the routed tile before its ECO, so this stage
ran on those. Unchecked: whether the tree that the tiles see matches their
views' insertion delay after routing, and the skew by clock gate.
