Placement after the link ready pins, the room hold and the filler
=================================================================

Commit b1455c5 added the link ready pins, the per-packet room hold, the short-packet filler and the ``COMMIT`` register. This run synthesizes it (flow variant ``rtl5``) and places it on the outline of run r03, which was sized for the smaller netlist of that run.

Synthesis gave 109,784 cells (+12%) and 16,739 um2 with the macros (+8%). A generic synthesis of single units puts most of the growth in the input ports (about 3,500 generic cells each, for the per-slot filler flags and their lookup) and the allocator (about 6,000, for the hold decode). On the old outline the floorplan's effective utilization rose to 52%::

    [INFO IFP-0104] Effective utilization:                0.520
    setup at slow corner: WNS -120.0 ps, TNS -5040.9 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -16.0 ps (ideal clocks)
    cells: 120993, 16034 um2 of cells, 3277 um2 of macros, 59.7% of the 32322 um2 core

The worst path runs from ``u_allocator.read_vc[2]`` to ``u_allocator.read_valid[1]``, 1,238 ps against 1,118 ps required, over 28 stages. The read state leaves the allocator, goes out to the input port, where the buffer manager selected the first or the second route record with it, and comes back to the allocator's room and hold decode. The cell locations show the path crossing from x = 81 um to 152 um and back to 73 um. The fix, in the next run, moves that select into the allocator, after the decode.

.. list-table::
   :header-rows: 1

   * - figure
     - run r03 (ad0dc7f)
     - run r04 (b1455c5)
   * - setup WNS, TNS
     - -54.1 ps, -0.21 ns
     - -120.0 ps, -5.04 ns
   * - hold WNS before the clock tree
     - -16.3 ps
     - -16.0 ps
   * - cells after synthesis, after placement
     - 97,968, 106,334
     - 109,784, 120,993
   * - utilization after placement
     - 54.4%
     - 59.7%
   * - SRAM to output register, worst
     - +383.1 ps
     - +367.8 ps

Not run here: the clock tree and later stages, and the placement checks, since the outline was not yet resized for this netlist.
