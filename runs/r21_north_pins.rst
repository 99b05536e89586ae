Run r21: the north pins off the SRAMs (placed, tree and global routing)
=======================================================================

Run r21 takes the RTL of commit a20d368, unchanged, through the floorplan of commit 1a4a49c, in a build folder of its own that starts from run r19's synthesis (113,531 cells, the same netlist): floorplan, placement (12 threads) and the placement report by ``make``, the clock tree by ``make cts`` (12 threads) and global routing through the flow's own target (8 threads).

The change
----------

In runs r18 and r19 the Z+ transmit pins were spread over the channel between the Z+ input's two SRAMs, over its upper SRAM and over the area east of it. The Z+ output's registers and logic then lay on both sides of that SRAM, and global routing detoured 319 nets across it (run record r19). Commit 1a4a49c puts each Z port's receive pins over the channel of its own tile, where the input register is, and its transmit pins over the free width beside the tiles: Z- west of its tile, Z+ east of it. No north pin stands over an SRAM; the nearest lies 2.1 um beyond the SRAM's edge. The SRAM sites move into ``flow/scripts/sram_sites.tcl``, which the pin script reads before the macros are placed and the macro script reads to place them. The macros are where they were in run r19::

    pins:  137 on north from   28.04 to   62.29 um (zm_tx_valid to zm_tx_ready)
    pins:  137 on north from   74.81 to   96.85 um (zm_rx_valid to zm_rx_ready)
    pins:  137 on north from  119.74 to  141.78 um (zp_rx_valid to zp_rx_ready)
    pins:  137 on north from  154.30 to  188.55 um (zp_tx_valid to zp_tx_ready)

Placement
---------

Global placement ran 1,874 iterations, 1,503 of them in the routability mode, and stopped at an overflow of 0.0984 (18 min 35 s). From ``make place-report`` at the aged slow corner, ideal clocks::

    setup at slow corner: WNS -70.5 ps, TNS -2801.4 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -12.4 ps (ideal clocks)
    cells: 124089, 16258 um2 of cells, 3277 um2 of macros, 55.2% of the 35375 um2 core
    threshold voltages: RVT 71321, LVT 40334, SLVT 12434 (10.0% SLVT, the specification allows 32%)

.. list-table:: Worst placed slack by start register (``loop.tcl``, flow constraints)
   :header-rows: 1

   * - start
     - r19 (ps)
     - r21 (ps)
   * - ``u_allocator.output_ready``
     - not among them
     - -70.5
   * - ``u_output_*.room_length``
     - -115.8 (Z-)
     - -48.5 (X-), -27.4 (Z-)
   * - ``u_allocator.read_valid``
     - -92.1
     - not among them
   * - ``u_allocator.read_vc``
     - -40.1
     - -41.9

The same RTL placed 45 ps better than in run r19, with 1.1 ns less TNS. The worst path runs from the allocator's link-state register to ``u_allocator.send_tail[1]``. The placed target of about -60 ps is missed by 10 ps.

Clock tree and global routing
-----------------------------

After the tree, the bounded setup repair took -123.2 ps (283 endpoints) to -49.2 ps, and the hold repair put in 6,677 buffers::

    worst slack max -49.28, tns max -2101.03, worst slack min 8.62 (r19: -63.82, -3830.82, 7.26)
    post_cts: clk at slow 14963 registers, insertion 248.3 to 305.9 ps (mean 281.7), skew 57.6 ps

Global routing took 27 min 45 s and 9 extra iterations to clear its overflow, 1,200,932 um. Its transition repair put in 1,160 buffers on 767 nets, and the setup repair took -141.5 ps (542 endpoints) to -76.5 ps. Read afterwards with the diagnosis script of run r17 (flow constraints, global-route parasitics)::

    r21: worst slack max -77.01, tns max -4728.12, worst slack min 9.92, slew violations 237
    r19: worst slack max -472.03, tns max -24995.21, worst slack min 8.92, slew violations 963
    r15: worst slack max -103.07, tns max -11067.63, worst slack min 2.04, slew violations 479

.. list-table:: Nets whose guides run more than 40 um beyond their half-perimeter
   :header-rows: 1

   * - global-route database
     - nets
     - wire beyond half-perimeter
     - longest detour
     - in x 120 to 160, y 120 to 167 um
   * - r15
     - 508
     - 32,341 um
     - 151 um
     - 138
   * - r19
     - 735
     - 75,479 um
     - 314 um
     - 340
   * - r21
     - 377
     - 22,739 um
     - 146 um
     - 28

The crossing over the upper Z+ SRAM is gone. Of the detours left, 184 lie in x 80 to 120, y 120 to 160 um, mostly SRAM read-data nets of the Z- and Z+ inputs on their way south out of the channels, and 109 beside the keep-out. The run was not routed in detail: run r22, the same floorplan with a setup repair at placement, was better at each stage and was routed instead.
