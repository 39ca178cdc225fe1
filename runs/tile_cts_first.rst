gas_tile first clock tree
=========================

This run added the flow's own checks (unmatched constraint names,
``check_setup``, supply pins and macros) to every stage and built the first
clock tree of the tile on the same RTL as the reset-path run. Placement now
met setup with 1.5 ps to spare, still on ``rst_n``:

.. code-block:: text

   flow: gas_tile:  173 s: 4_place setup WNS 1.5 ps TNS 0.0 ps (slow), hold WNS -5.2 ps (fast)
   flow: gas_tile:   47 s: 5_cts_tree setup WNS -208.6 ps TNS -25938.6 ps (slow), hold WNS -42.2 ps (fast)
   flow: gas_tile:  229 s: 5_cts setup WNS -144.3 ps TNS -29289.5 ps (slow), hold WNS 10.1 ps (fast)

The tree (``flow/gas_tile/clock.tcl``: LVT ``BUFx4`` to ``BUFx12``,
clusters of 20 sinks within 40 µm, balanced levels, clock wires estimated on
M5) put the registers' clock pins at 232 to 300 ps at the slow corner, with
a median of 278 ps. The clock gates' own clock pins sit about 150 ps
earlier, at the root side of their branches. A port that drives a gate's
enable directly therefore loses those 150 ps on top of the gate's setup of
about 80 ps, out of the 282 ps that the tile keeps:

.. list-table::
   :header-rows: 1

   * - Paths after repair
     - Failing endpoints
     - Worst slack (ps)
   * - ``rst_n`` to clock gate enables
     - 99
     - -104 to -144
   * - ``scan_en`` to clock gate test enables
     - 96
     - -109
   * - ``feed_data``, ``return_valid`` and ``return_data`` to registers
     - 86
     - -5
   * - ``rst_n`` to registers
     - 434
     - -0.1

Repair could not move the gate paths. The RTL must register ``rst_n`` (and
feed every gate enable from a register) for the tree to close. The
``scan_en`` paths time a change of shift enable at the functional period,
which the functional and shift modes never see, so the flow's SDC should
bound them by the shift period, with its reason, in a later run. The port
registers spread over about 70 ps, more than sign-off's 30 ps around the
mean, so the tree also needs tighter balancing. Hold repair added about
4,600 buffers (28,177 to 32,800 cells) and left 10.1 ps at the fast corner.

Only the slow and fast corners were loaded, with estimated parasitics.
Nothing was routed.
