Clock tree and routing of the r03 placement
===========================================

This run builds the clock tree on the placed database of run r03 (commit ad0dc7f) and routes it. The tree was built three times on copies of that placement, as flow variants ``base``, ``cts2`` and ``cts3``, and ``cts2`` was routed. Each tree step reads the constraints again once the tree is built, so that the port budgets count from the mean register arrival, and then repairs setup and hold.

First tree
----------

The first tree used the tree builder's defaults with LVT buffers. The SRAM clock pins were taken off the net before the tree was built and hung on the register tree afterwards, each through a buffer beside its pins, because the tree builder otherwise gives the SRAMs a faster tree of their own. The registers' clock then arrived between 351 and 442 ps at the slow corner, with a skew of 91 ps, against the 350 ps and 80 ps of the specification::

    post_cts: clk at slow 14213 registers, insertion 351.1 to 442.4 ps (mean 392.8), skew 91.3 ps
    post_cts: clk at fast 14213 registers, insertion 214.9 to 291.1 ps (mean 242.6), skew 76.2 ps

Most registers sit behind a clock gate. The 944 gates each head a small tree of their own, which the tree builder reaches through a tree of six levels, and it then delays the free branches with 52 delay buffers to match them. Hold repair put 5,388 buffers on the scan paths and still left -65 ps (RSZ-0064). The worst of these was the first flop of a scan chain behind its ``scan_in`` port, clocked about 100 ps after the mean arrival that the port budget counts from.

Fixes
-----

The tree is now built from SLVT buffers (``BUFx4f`` to ``BUFx24``) in clusters of up to 30 sinks and 60 um, with an SLVT ``BUFx24`` at the root, and the clock gates are swapped to the SLVT ``ICGx4`` before it is built. Hold repair may use the ``HB`` delay cells, which the platform bars with every ``xp`` cell. A last step puts an ``HB4xp67`` in front of each pin that repair leaves short of the 10 ps margin, one per round, where setup has room. Each change was first tried on the tree alone. The table gives each tree after its repair. The first two columns are the midway arrival that the port budgets use, and the last is the late edge with the aged derate, which is what the 350 ps limit is checked against:

.. list-table:: clk arrival at the registers, aged slow corner, placement parasitics
   :header-rows: 1

   * - tree
     - midway between early and late (ps)
     - skew (ps)
     - latest late arrival (ps)
   * - LVT buffers, defaults (``base``)
     - 351 to 442
     - 91
     - 495
   * - SLVT buffers, clusters of 30 and 60 um (``cts2``)
     - 312 to 382
     - 71
     - 422
   * - as above, SLVT ``ICGx4`` gates (``cts3``)
     - 301 to 362
     - 61
     - 400

An attempt to cluster the clock gates as well (``-macro_clustering_size``) stopped the tree builder on a failed assertion, so it is not used. The latest arrival still exceeds 350 ps. The trunk of the specification, with taps around the keep-out, is not built yet, and the tree builder alone is not expected to get under that limit.

.. list-table:: After the tree and its repair, functional mode, placement parasitics
   :header-rows: 1

   * - figure
     - ``base``
     - ``cts2``
     - ``cts3``
   * - setup WNS, aged slow corner
     - -31.9 ps
     - -0.6 ps
     - -2.5 ps
   * - hold WNS, fast corner
     - -68.4 ps
     - -7.1 ps
     - +3.3 ps
   * - cells, cell area
     - 128,339, 17,267 um2
     - 120,571, 16,911 um2
     - 120,002, 16,879 um2
   * - SLVT share
     - 6.3%
     - 9.6%
     - 10.5%
   * - delay cells (``HB``) and hold buffers
     - 5,388 buffers
     - 9,937 delay cells
     - 9,357 delay cells

The hold figures of the flow include the aged late derate at the fast corner too (the technology constraints take the slow values there), so they are somewhat pessimistic against the sign-off, which uses 5% at the fast corner.

Routing
-------

Variant ``cts2`` was routed. Global routing found no overflow after 12 extra iterations, and no layer is above 54%. M7 is nearly unused, so the upper layers have room for the trunk::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              680189        366703           53.91%             0 /  0 /  0
    M3              977254        473385           48.44%             0 /  0 /  0
    M4              747364        274772           36.77%             0 /  0 /  0
    M5              809547        161389           19.94%             0 /  0 /  0
    M6              571110        111431           19.51%             0 /  0 /  0
    M7              575137         13807            2.40%             0 /  0 /  0

The repair after global routing fixed 345 nets over the slew limit with 691 buffers, among them the scan enable tree, which detailed placement after the clock tree had stretched to 120 ps at some pins. Global-route parasitics read 30 to 40 ps worse than placement's. On the first tree, repairing every one of the 937 failing endpoints ran for 40 minutes without moving the worst slack, so the flow now repairs the worst fifth at this step. On ``cts2`` that was 141 of 708 endpoints, and it brought setup to +0.2 ps and hold to +10 ps in the flow's own constraints, with 169 more hold buffers. The antenna check found no violation (the kit has no diode cell, so repair could only have rerouted). Global routing with its repair took 44 minutes on 6 threads.

Detailed routing did not finish in this run. Its first pass took 77 minutes on 6 threads, most of it while other flow runs shared the machine, and left 47,021 violations, nearly nine tenths of them on M2 and M3. The second pass took 113 minutes and brought them down to 8,781, still mostly end-of-line rules on M2, and the run was stopped at the start of the third::

    [INFO DRT-0199]   Number of violations = 47021.
    [INFO DRT-0199]   Number of violations = 8781.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0    585     14    149      4     65      0      4      0      0
    eolKeepOut           0   3930      0    549      0    491      0     33      0      6
    [INFO DRT-0267] cpu time = 11:03:38, elapsed time = 01:52:39, memory = 34468.78 (MB), peak = 36854.15 (MB)

The router used up to 37 GB, which leaves little room for a second large run on the machine. The global-route adjustment is the platform's 0.25 on every layer. A higher adjustment on M2 would move wires up to M4 and M5, which are half empty, and is the first thing to try before the next detailed route.

Variant ``cts3``, which has the flow's final settings, was taken through global routing as well, with the same result: no overflow, no antenna violation, 691 buffers for 344 slew violations, setup +0.2 ps and hold +10 ps in the flow's constraints. Timed in the functional mode with global-route parasitics it has setup +0.2 ps and hold +1.7 ps, 120,897 cells and 16,984 um2 (10.8% SLVT). Its clk arrives at the registers between 338 and 418 ps on the late edge, so the spread is 80 ps, at the limit, and the latest arrival is 68 ps over it.

Still failing in ``cts3`` after global routing, in the functional mode: the net behind ``scan_mode`` (173 ps transition), which the flow's constraints held constant in this placement and no longer do, and about 20 pins between 100 and 122 ps. The flow now repairs transitions to 80 ps, which takes effect from the next placement.

A static drop analysis of ``cts3`` at global route, with the tool's default activity (166 mW in all) and 0.7 V, found every supply shape connected and a worst drop of 3.58% on VDD and 3.75% on VSS, against the 2.5% of the specification. Its power is not the workload's, so the figure only shows that the grid needs a closer look, starting with the sparse straps on M5 to M7.

Not run: detailed routing to the end, filler cells, the final report, GDS, the clock-layer report, and every sign-off check of the routed block.
