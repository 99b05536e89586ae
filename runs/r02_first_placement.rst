First placements on the planned and the measured outline
========================================================

The plan's outline of 168.5 x 129.6 um (variant ``base``) was sized for 7,000 um2 of logic. The synthesized router has 11,700 um2 of logic and 3,277 um2 of SRAM, so the effective utilization at the floorplan was 71%::

    [INFO IFP-0104] Effective utilization:                0.710
    [INFO GPL-0023] Placement target density:       0.9700

Global placement raised its target density to 0.97 and still had an overflow of 0.63 after eight minutes, so the run was stopped. The outline was then sized from the measured area at the specification's 48% and 1.3:1 (variant ``sized``), which gives 204.0 x 157.5 um::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 204.047 157.451 ) um
    [INFO IFP-0104] Effective utilization:                0.480

This outline is provisional. It will be fixed at RTL freeze from the final measured area.

.. list-table:: Placed design, variant ``sized``, aged slow corner for setup, fast corner for hold
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - -390.8 ps, -179.2 ns
   * - hold WNS before the clock tree (ideal clocks)
     - -9.3 ps
   * - cells, cell area, macro area
     - 103,746, 13,905 um2, 3,277 um2
   * - core utilization after placement (scan included)
     - 54.8% of 31,338 um2
   * - SLVT share
     - 6.3% (the specification allows 32%)
   * - SRAM to output register, worst
     - +398.5 ps slack (254.2 ps clock-to-output with the typical-view and aging derates)

The worst path in the clock group ends in the output port's headroom register (``u_output_ym.headroom[1][7]``), 1,504 ps against 1,113 ps required. It runs through the allocator's room lookup, both arbiters and the occupancy update, which form the one-cycle allocation loop. The allocator and output port are being restructured to take the VC choice and the count update out of that loop. The SRAM read path has 398 ps to spare, close to the plan's estimate of 380 ps (review finding R10).

Utilization in a window around each input port's SRAM pair and logic strip (review finding R9):

.. list-table::
   :header-rows: 1

   * - port
     - cells (um2)
     - free (um2)
     - utilization
   * - inj
     - 693
     - 1,163
     - 59.6%
   * - xm
     - 747
     - 1,533
     - 48.7%
   * - xp
     - 831
     - 1,533
     - 54.2%
   * - ym
     - 710
     - 1,533
     - 46.3%
   * - yp
     - 737
     - 1,533
     - 48.1%
   * - zm
     - 671
     - 1,163
     - 57.7%
   * - zp
     - 650
     - 1,163
     - 55.9%

Synthesis took 9.7 minutes and global placement 25 minutes on 8 threads. Not run: clock tree, routing and every later stage.

.. image:: r02_place.png
   :width: 480
