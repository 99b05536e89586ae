Placement from the committed flow
=================================

This run builds commit c04d539 with ``make cts`` in an empty build folder, to check that the committed files rebuild the design and to place it with the new power grid and the flow's reset-bypass exception. The netlist is that of runs r05 and r08 (112,278 cells, 16,957 um2). Synthesis took 17 minutes and placement about 45, with 4 threads::

    setup at slow corner: WNS -112.2 ps, TNS -4408.0 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -15.8 ps (ideal clocks)
    cells: 123263, 16139 um2 of cells, 3277 um2 of macros, 54.9% of the 35375 um2 core
    threshold voltages: RVT 69585, LVT 40999, SLVT 12679 (10.3% SLVT, the specification allows 32%)

Global placement ended at an overflow of 0.0998. Every port window stays between 48.5% (Y-) and 59.5% (Y+), and the SRAM read to output register path keeps 325.6 ps of slack. The worst paths are still the allocation loop's.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (flow a121483)
     - r10 (flow c04d539)
   * - setup WNS, TNS after placement
     - -135.2 ps, -4.48 ns
     - -112.2 ps, -4.41 ns
   * - hold before the tree
     - -14.3 ps
     - -15.8 ps
   * - cells, utilization
     - 123,063, 55.0%
     - 123,263, 54.9%

The two placements differ in the grid (core M5 straps at 5.4 um instead of 10.8 um, and the SRAM grids) and in the constraints, which no longer time the reset bypass. With ideal clocks the reset paths had slack, so most of the 23 ps is the placer's response to the different M5 blockage. The target of about -60 ps is still missed. The clock tree of this run was started with the flow of commit 83e2d3c and had not finished when this record was written.
