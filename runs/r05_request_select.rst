Placement with the request select at the end of the allocator
=============================================================

Commit b76a19d moves the select between the first and the second route record of each input VC from the buffer manager into the allocator. Room and eligibility are worked out for both records in parallel, and the select, built from the allocator's own read-state registers, comes just before the VC arbiter. A yosys induction proof showed the new allocator equal to the old one with the select in front, at 2, 3 and 4 VCs. This run (flow variant ``rtl6``) synthesizes that commit and places it on an outline resized from its area, as the specification's sizing rule asks::

    112278  1.7E+04 cells
    Chip area for module '\quercus_rtr': 16956.982820
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 216.594 167.130 ) um
    [INFO IFP-0104] Effective utilization:                0.481

The timing got worse, not better::

    setup at slow corner: WNS -159.6 ps, TNS -4815.0 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -14.5 ps (ideal clocks)
    cells: 122508, 16130 um2 of cells, 3277 um2 of macros, 54.9% of the 35375 um2 core
    threshold voltages: RVT 69566, LVT 40316, SLVT 12626 (10.3% SLVT, the specification allows 32%)

All 68 failing endpoints are allocator registers that close the allocation loop (``read_valid``, ``read_head``, ``read_tail``, ``input_busy``, ``output_busy``, ``send_tail``, ``send_select``) or the output ports' ``grant_length`` and ``room_length``, seven of each kind. The worst path runs from ``u_allocator.read_valid[5]`` at (120, 105) um to ``u_allocator.read_tail[3]`` at (64, 70) um, 1,277 ps against 1,118 ps. On its way it visits the allocator's logic east of the keep-out, between x = 125 and 178 um, and comes back west to the register, which sits next to the Y- input port that it drives. The logic depth fell by the select, as intended, but the wire did not. Each read and send register is placed towards the port that it serves, so the loop starts and ends at the die edges while its logic lies in the middle.

.. list-table::
   :header-rows: 1

   * - figure
     - run r04 (b1455c5)
     - run r05 (b76a19d)
   * - outline (die)
     - 207.1 x 159.8 um
     - 216.6 x 167.1 um
   * - setup WNS, TNS
     - -120.0 ps, -5.04 ns
     - -159.6 ps, -4.82 ns
   * - hold WNS before the clock tree
     - -16.0 ps
     - -14.5 ps
   * - cells after synthesis, after placement
     - 109,784, 120,993
     - 112,278, 122,508
   * - utilization after placement
     - 59.7%
     - 54.9%
   * - SLVT share
     - 7.7%
     - 10.3%
   * - SRAM to output register, worst
     - +367.8 ps
     - +346.1 ps

Utilization around each input port stays between 47.6% (Y-) and 58.9% (Y+), under 60% everywhere. The next run keeps the allocator's registers in a region south-east of the keep-out, so that the loop's wire stays near the centre and only the paths from those registers to the ports cross the die.

.. image:: r05_place.png
   :width: 480
