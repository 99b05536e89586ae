Placement of the restructured allocator on a fixed outline
==========================================================

The allocator was restructured in commit ad0dc7f so that the VC choice and the occupancy update run one cycle after the grant. This run synthesizes that RTL, places it on an outline sized from the new area, and times it in the functional mode (flow variant ``base``).

Synthesis gave 97,968 cells and 15,472 um2 with the macros, 3.6% more than run r01. The core is sized at 48% of that area and 1.3:1 on the site and row grid, which gives a core of 204.98 x 157.68 um inside a die of 207.14 x 159.84 um. The flow now sets this outline as a fixed ``DIE_AREA`` instead of sizing it from the netlist::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 207.144 159.840 ) um
    [INFO IFP-0104] Effective utilization:                0.481
    keep-out: 57.942 68.040 to 107.784 108.000 um, 6.0% of the outline

The flow reads constraints of its own (``quercus_rtr.flow.sdc``). They equal the functional mode except that ``scan_en`` is not held at 0 but timed as an input at 40% of ``clk``. Under the functional mode's case analysis the resizer never saw the 15,440 scan enable pins, and ``scan_en`` was left as one unbuffered net. It now gets a buffer tree, with a worst slew of 80 ps at the ``SE`` pins and 129 ps of setup slack. Its pclk loads are cut by a false path, because the asynchronous ``pclk`` edge sets no real requirement there. The flow also reads the technology script's wire settings now, so clock wires are estimated on M5.

The placement report below times the placed database with the functional constraints, the aged derates and 35 ps of uncertainty. ORFS repairs setup only after the clock tree, so these figures come before any setup repair::

    setup at slow corner: WNS -54.1 ps, TNS -211.6 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -16.3 ps (ideal clocks)
    cells: 106334, 14292 um2 of cells, 3277 um2 of macros, 54.4% of the 32322 um2 core
    threshold voltages: RVT 64597, LVT 34022, SLVT 7715 (7.3% SLVT, the specification allows 32%)

The worst path is still inside the allocation loop. It starts at the grant register ``u_allocator.read_vc[3]`` and ends at ``u_allocator.read_valid[3]``, 1,172.7 ps against 1,118.6 ps required. It has 27 stages, and about 380 ps of it are buffers that placement put on long nets, so the logic alone takes about 840 ps. The loop is 337 ps shorter than in run r02, and timing repair after the clock tree is expected to recover the remaining 54 ps.

.. list-table:: Placed design, aged slow corner for setup, fast corner for hold
   :header-rows: 1

   * - figure
     - run r02 (``sized``)
     - run r03 (``base``)
   * - setup WNS, TNS
     - -390.8 ps, -179.2 ns
     - -54.1 ps, -0.21 ns
   * - hold WNS before the clock tree
     - -9.3 ps
     - -16.3 ps
   * - cells, cell area, macro area
     - 103,746, 13,905 um2, 3,277 um2
     - 106,334, 14,292 um2, 3,277 um2
   * - core, utilization after placement
     - 31,338 um2, 54.8%
     - 32,322 um2, 54.4%
   * - SLVT share
     - 6.3%
     - 7.3%
   * - SRAM to output register, worst
     - +398.5 ps
     - +383.1 ps
   * - worst path
     - allocation loop, ends at ``u_output_ym.headroom[1][7]``
     - allocation loop, ends at ``u_allocator.read_valid[3]``

The SRAM read path runs from ``u_input_xm.u_sram_hi`` on the west edge to ``u_output_ym.tx_data[94]`` and keeps 383 ps, in line with the estimate of 380 ps (review finding R9 and R10). Utilization in a window around each input port's SRAM pair and logic:

.. list-table::
   :header-rows: 1

   * - port
     - cells (um2)
     - free (um2)
     - utilization
     - own cells inside
   * - inj
     - 654
     - 1,163
     - 56.2%
     - 971 of 1,911
   * - xm
     - 624
     - 1,533
     - 40.7%
     - 799 of 1,911
   * - xp
     - 864
     - 1,533
     - 56.4%
     - 967 of 1,911
   * - ym
     - 687
     - 1,533
     - 44.8%
     - 763 of 1,911
   * - yp
     - 802
     - 1,533
     - 52.3%
     - 888 of 1,911
   * - zm
     - 676
     - 1,163
     - 58.1%
     - 750 of 1,911
   * - zp
     - 667
     - 1,163
     - 57.4%
     - 659 of 1,911

No window is above 60%. About half of each port's own cells lie outside its window, towards the centre.

The placed-design check passed all 12 of its checks, and the flow's placement check found every constraint matched, ``check_setup`` clean, the macros legal and both supply grids connected. Global placement took 16 minutes and the whole placement 22 minutes on 8 threads. Its routability estimate ended at a weighted congestion of 1.06, which only global routing can confirm. Nine pins still exceed the 100 ps transition limit after placement. Seven are on the net behind ``scan_mode`` (163 ps), which the resizer skipped because the constraints held it constant. The flow's constraints therefore no longer hold ``scan_mode`` and cut its paths by a false path instead, which takes effect from the next floorplan. The other two are output ports at 102 and 104 ps, which the repair at global routing is expected to fix.

The sign-off's early run on the placed database passed its constraint checks (``sdc``, ``constrained`` and ``exceptions``, in the functional and the shift mode) and the tap rule. Not run here: the clock tree and every later stage, and the RTL edits made after commit ad0dc7f.

.. image:: r03_place.png
   :width: 480
