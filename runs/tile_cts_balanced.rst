gas_tile clock tree on the scan netlist
=======================================

This run built the tile's tree on ``4_scan.odb`` (``make gas_tile-cts``),
with the reset registered at its pin and ``scan_en`` timed over ten cycles.
The tree builder puts the 82 clock gates on a tree of their own and the 906
ungated registers on another, and builds a subtree below each gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 82 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 906 sinks.
   flow: gas_tile:   50 s: 5_cts_tree setup WNS 5.3 ps TNS 0.0 ps (slow), hold WNS -41.2 ps (fast)
   flow: gas_tile:   52 s: 5_cts_tree clock at slow: registers 256.1 to 318.9 ps, mean 290.2 ps, port registers within 26.4 ps of the mean

Three trees were built from the same database, each with the clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``) and LVT ``BUFx4`` to
``BUFx12``, and judged before any repair. The arrivals are at the slow
corner. The gates' clock pins sit about 90 ps ahead of the registers behind
them, which is the gate's own delay and its subtree, so every register,
gated or not, arrives within 63 ps of every other.

.. list-table::
   :header-rows: 1

   * - Clustering
     - Registers (ps)
     - Gates (ps)
     - Port registers from the mean (ps)
     - Setup WNS (ps)
   * - 20 sinks within 40 µm (the first run's)
     - 256.1 to 326.7, mean 290.6
     - 143.5 to 214.2
     - 22.9
     - -13.1
   * - the builder's own
     - 256.1 to 318.9, mean 290.2
     - 143.5 to 214.2
     - 26.4
     - +5.3
   * - gates clustered one by one
     - the builder crashed
     -
     -
     -

The builder's own clustering was kept. The 957 registers on port paths
(``scan_en`` aside) lie between 270.7 and 316.6 ps, inside sign-off's window
of 30 ps around the mean. The first tree had put them over 70 ps.

Hold repair at the fast corner with plain buffers and 10 ps of margin
stopped at the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 3074 endpoints with hold violations.
       final |       0 |    6008 |            0 |    +9.4% |  -3.446 |  -3.959 | u_lane0_accumulator.token_source$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints are the port inputs, whose minimum delay is 0 from the mean
arrival, and the scan inputs. The stage now frees the kit's RVT delay cells
(``HB1xp67`` to ``HB4xp67``) for hold repair, with a hold margin of 5 ps,
and repairs setup again afterwards by sizing and Vt alone. A delay cell that
adds about 47 ps at FF adds about 140 ps at SS, and the ports also lose the
5% derate on the whole insertion delay (no reconvergence credit between the
reference register and the capturing one). Ten ``return_valid`` inputs
were left short:

.. code-block:: text

   flow: gas_tile:   85 s: 5_cts setup WNS -19.7 ps TNS -116.2 ps (slow), hold WNS 2.3 ps (fast)
        311.5  311.5   clock network delay (propagated)
        137.9 1118.0 v hold4636/Y (HB4xp67_ASAP7_75t_R)
        279.5 1220.5   clock network delay (propagated)

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
   * - first tree (reset not registered)
     - -144.3
     - -29,290
     - +10.1
     - 32,800
   * - buffers only, 10 ps margin
     - stopped (RSZ-0060)
     -
     - -3.4
     - 34,144
   * - delay cells, 10 ps margin
     - -21.5
     - -131.9
     - +2.4
     - 32,063
   * - delay cells, 5 ps margin, setup again
     - -19.7
     - -116.2
     - +2.3
     - 31,163 (54.6% RVT, 26.4% LVT, 18.9% SLVT)

Timing here rests on estimated wires and on both corners loaded in one
session. The post-hold setup pass reported no violation while the stage's
own report showed -19.7 ps after placement, which was not explained.
