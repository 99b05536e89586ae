First pass through clock tree and routing
=========================================

This run takes the netlist of commit b76a19d through every stage of the flow, to find what is left by class. Synthesis and placement used the flow of commit a121483 on 8 threads. The clock tree used the flow of commit e51110f, except for the SRAM clock hook-up described below, in a separate checkout with its own build folder.

Placement
---------

Placement gave 20 ps better setup than run r05 on the same netlist, from the flow's transition margin and the timing-driven placer's spread::

    setup at slow corner: WNS -135.2 ps, TNS -4476.4 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -14.3 ps (ideal clocks)
    cells: 123063, 16186 um2 of cells, 3277 um2 of macros, 55.0% of the 35375 um2 core
    threshold voltages: RVT 69595, LVT 40770, SLVT 12698 (10.3% SLVT, the specification allows 32%)

Every port window stays between 47.8% (Y-) and 59.0% (X+ and Y+), and the SRAM read to output register path keeps 319.6 ps of slack.

Reset bypass in the flow's constraints
--------------------------------------

The first tree's repair found 15,795 failing endpoints and a worst slack of -461 ps. All of them were paths from ``rst_n`` through the reset synchroniser's test bypass (``rst = scan_mode ? ~reset_n : second_qn``) to the synchronous resets of every register and the enable of every clock gate. The flow's constraints leave ``scan_mode`` free, so that its net gets transition repair, and after the tree the port budget put ``rst_n`` at 911 ps, 470 ps after the mean clock arrival, which left 265 ps for the whole reset buffer tree::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_input_ym.u_buffer_manager.g_next[4].u_gate.u_icg
                          470.4  911.2 ^ input external delay
                         1176.0 1176.0   max_delay
                         -440.9   slack (VIOLATED)

The sign-off modes hold ``scan_mode`` low (func) or high with 10 ns clocks (shift), so neither sees this path at 1.176 ns. The flow's constraints now set the paths from ``rst_n`` and ``presetn`` to register data pins and gate enables false for setup (commit e51110f). Placement was not redone for this, since it times with ideal clocks, where those paths had slack.

Clock trunk
-----------

The stock tree builder put the ~950 clock gates on a tree of their own and delayed the free registers to match them. A tree-only build on this placement (placement parasitics, aged slow corner, SRAM pins hung on the register tree) gave a latest arrival of 501 ps and a skew of 144 ps. The trunk of ``clock_trunk.tcl`` drives sixteen taps from the south root through four group buffers, lets every gate of up to 16 flip-flops drive them directly, hangs the nine large gates on the group points, and gives the tree builder only the nets below the taps:

.. list-table:: clk tree only, before repair, placement parasitics, aged slow corner
   :header-rows: 1

   * - figure
     - stock tree
     - trunk
   * - latest late arrival
     - 500.7 ps (an SRAM)
     - 348.3 ps (an SRAM)
   * - latest at a register
     - 485.9 ps
     - 339.7 ps
   * - mean arrival
     - 410.6 ps
     - 314.2 ps
   * - skew
     - 143.9 ps
     - 56.6 ps
   * - clock buffers
     - 3,518
     - 797

These builds joined each SRAM's clock pins to the output net of its nearest leaf buffer, which overloaded 14 leaf nets (274 clock pins over 50 ps, up to 98 ps). With a buffer of its own for each SRAM, fed from the net that feeds the leaf, an earlier version of the trunk gave 335.0 ps and 43.1 ps with no clock pin over 50 ps, so ``post_cts.tcl`` keeps that hook-up. This run's tree was built with the leaf-net hook-up, so its SRAM pins must move onto their own buffers before global routing.

Power grid
----------

OpenROAD's static drop analysis of this placement, with the typical corner, the tool's default activity and 3 mW added to each SRAM (168 mW in all), fed at the M9 pins, found the worst drop at the SRAMs of the east column::

    grid of commit a121483: VDD 21.2 mV (3.03%), VSS 22.9 mV (3.27%), worst standard cell 9.7 / 11.5 mV

Making each group of layers ideal in turn put 12 to 14 mV of it in M6 and M7 and about 5 mV in M5. Each SRAM draws about 11 mA up four 0.12 um M5 straps to the two core M6 straps that cross it, and from there along M6 to the next M7 pair, up to 9 um away. No core M7 pair crosses the east column. The grid of commit f52ce2b gives each SRAM 0.312 um M5 straps and two M7 pairs of its own, joined to M6 and M8, and halves the core M5 pitch to 5.4 um. On the same placement and power it reads 9.3 mV (1.33%) on VDD and 10.8 mV (1.54%) on VSS, and check_power_grid passes. It takes 8.6% of the M5 tracks instead of 4.9% and 7.3% of M7 instead of 6.7%, and leaves M6 as it was. At a busier activity (0.3 per cycle on every input, 211 mW) the old grid reads 3.04% and 3.30%, the new one 2.21% and 1.55%, with the worst point in the rows between the top SRAMs and the core's top edge.

This run keeps the old grid, which was built at its floorplan. The new grid was built on a copy of this placement and through the floorplan stage of the flow, and has not been routed or checked by the kit's DRC deck. Sign-off's own drop check needs the workload's power on the final layout and has not been run.

Repair after the tree
---------------------

With the trunk and the corrected constraints, 242 endpoints failed after the tree, all on the allocation loop (``read_valid``, ``read_head``, ``read_tail``, ``input_busy``, ``send_tail``), with a worst slack of -170.6 ps. The repair (every failing endpoint, the flow's setting at commit e51110f) brought the worst slack to -40 ps in about 40 minutes, stalled near -16 ps for over an hour, and then closed all but six endpoints in its last phase::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -170.564 |   -79085.4 |   -10023.2 |    242
        410*  |       7 |     317 |       63 |      0 |    24 |    +0.0% |  -38.930 |   -67068.1 |    -2844.9 |    242
       1100*  |      44 |     735 |      133 |      2 |    81 |    +0.1% |  -15.604 |   -64034.0 |     -274.2 |    242
       1552+  |      68 |     894 |      161 |      2 |    95 |    +0.1% |   -1.497 |   -63243.7 |       -4.7 |      6

Hold repair then found 6,636 endpoints short of the 10 ps margin, mostly scan inputs, and mended them with 19 buffers and resizing; one delay cell was put in by hand afterwards. Setup and hold repair together took 3 hours 20 minutes (11,988 s), on a netlist where each step re-times the whole design. The flow now repairs only the worst 5% of the failing endpoints after the tree (commit 83e2d3c) and leaves the rest to the repair after global routing, whose parasitics replace the placement estimate anyway::

    post_cts: clk at slow 14956 registers, insertion 266.9 to 311.4 ps (mean 286.9), skew 44.5 ps
    post_cts: clk at fast 14956 registers, insertion 180.6 to 212.6 ps (mean 196.2), skew 32.1 ps
    worst slack max -1.70
    tns max -3.51
    worst slack min 8.98

The SRAM pins were then moved onto buffers of their own, fed from the nets that feed their nearest leaves, as ``post_cts.tcl`` now does, with a one-off script and a detailed placement (``delta HPWL 0 %``). The project's clock check on that database, with placement parasitics and the aged derates, passes::

    check_clocks: clk_insertion          14984 pins, mean 314.2 ps, latest 335.0 ps (350 at most) PASS
    check_clocks: clk_skew               43.1 ps, earliest 292.0 ps (80 at most) PASS
    check_clocks: pclk_insertion         287 pins, mean 214.4 ps, latest 222.1 ps (350 at most) PASS
    check_clocks: pclk_skew              19.0 ps, earliest 203.2 ps (80 at most) PASS

.. list-table:: After the tree and its repair, functional mode, placement parasitics
   :header-rows: 1

   * - figure
     - r06 ``cts3`` (netlist of r03, stock tree)
     - r08 (netlist of b76a19d, trunk)
   * - setup WNS, TNS, aged slow corner
     - -2.5 ps, -0.003 ns
     - -1.7 ps, -0.004 ns
   * - hold WNS, fast corner
     - +3.3 ps
     - +9.0 ps
   * - clk latest arrival, skew (registers and SRAMs)
     - 400 ps, 61 ps
     - 335.0 ps, 43.1 ps
   * - hold buffers and delay cells
     - 9,357
     - 20

Global routing
--------------

Global routing used the layer adjustments of commit a121483 (M2 0.50, M3 0.35, M4 0.25, M5 to M7 0.15). It needed 9 extra iterations and ended with no overflow. Against run r06, whose platform adjustment was 0.25 on every layer, about 64,000 units of demand left M2 for M4 and M5, and M7 is still nearly empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              498601        302865           60.74%             0 /  0 /  0
    M3              899886        450023           50.01%             0 /  0 /  0
    M4              822555        359847           43.75%             0 /  0 /  0
    M5              993945        225774           22.71%             0 /  0 /  0
    M6              716873        177211           24.72%             0 /  0 /  0
    M7              718744         37752            5.25%             0 /  0 /  0
    Total          4650604       1553472           33.40%             0 /  0 /  0

The repair after global routing fixed 786 transition violations with 242 resized cells and 1,128 buffers on 691 nets, in 16 minutes. To save time this run gave the repair a setup margin of -100 ps on the command line (``SETUP_SLACK_MARGIN=-100``), so it repaired setup only where the slack was below -100 ps and hold to the usual 10 ps margin. With global-route parasitics 13 endpoints of the allocation loop were below -100 ps, the worst at -134.1 ps, and the repair brought the worst to -99.7 ps. Hold repair then put 455 buffers on 432 endpoints, nearly all scan inputs, and reached +10.0 ps::

    repair_timing -setup_margin -100 -hold_margin 10 -repair_tns 20 -verbose
    [INFO RSZ-0094] Found 13 endpoints with setup violations.
        final |       6 |      10 |        3 |      0 |     0 |    -0.0% |  -99.723 | ... | u_allocator.read_valid[3]
    [INFO RSZ-0032] Inserted 455 hold buffers.

The loop thus reads about 100 ps worse than after the tree. Timed again with placement parasitics, the global-route database still reads a worst slack of -98.3 ps and a TNS of -12.65 ns, so the loss comes from the repair's netlist changes, not from the parasitics. On the worst path (``u_input_yp.flit_data[5]`` to ``u_allocator.send_tail[1]``) four of the buffers that the transition repair put on long nets (``wire71440`` to ``wire72122``) add about 150 ps::

         2    5.6   38.9   41.3  415.9 ^ place59376/Y (BUFx2_ASAP7_75t_L)
         1    8.2   28.6   42.7  458.6 ^ place59375/Y (BUFx5_ASAP7_75t_L)
         1   11.3   28.2   37.9  496.5 ^ wire72122/Y (BUFx6f_ASAP7_75t_L)
         1   11.1   28.1   44.4  540.9 ^ wire72121/Y (BUFx6f_ASAP7_75t_L)
    ...
         1    5.6   13.7   34.0  726.0 ^ place51651/Y (BUFx24_ASAP7_75t_L)
         1   20.2   21.3   36.3  762.3 ^ wire71658/Y (BUFx16f_ASAP7_75t_R)
    ...
         1   10.3   27.0   26.3 1432.2 ^ place44950/Y (BUFx6f_ASAP7_75t_L)
         1   13.6   15.9   32.1 1464.3 ^ wire71440/Y (BUFx12f_ASAP7_75t_SL)
                              -98.4   slack (VIOLATED)

The transition repair works to 80 ps since commit a121483, and the setup repair that would have reworked these paths was held back by this run's -100 ps margin. The next run must keep the setup repair at global routing, and the 80 ps transition target on the loop's nets should be weighed against the 100 ps limit that sign-off applies.

Detailed routing, first pass
----------------------------

To measure the new layer adjustments in the time left, detailed routing ran one pass only (``DETAILED_ROUTE_END_ITERATION=1`` on the command line) on 12 threads. It took 44 minutes, peaked at 38 GB and left 41,425 violations, against 47,021 after the first pass of run r06 with the platform's adjustment, 12% fewer. M2 still holds most of them, nearly all end-of-line keep-out, recheck and shorts::

    [INFO DRT-0199]   Number of violations = 41425.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2665      0    358      0    189      0     14      0     11      0      2
    Metal Spacing      105    951      0    773      0    271      0     58      0     63      0      3
    Recheck             22   6941      0   4437      0   1204      0    240      0     55      0      5
    Short                0   2730     84    383     18    314      7     85      6     93      1      3
    eolKeepOut           0  16554      0   1259      0    863      0     90      0     54      0      6
    [INFO DRT-0267] cpu time = 07:23:00, elapsed time = 00:43:44, memory = 35902.15 (MB), peak = 38079.22 (MB)

The wire is 908,656 um, of which M2 155,042, M3 275,257, M4 231,716, M5 125,983, M6 98,389 and M7 22,268 um, with 1,434,490 vias. Moving demand off M2 in global routing did not move the end-of-line conflicts, which come from pin access between closely placed cells rather than from through-routes. The next things to try are padding between cells at detailed placement, which spreads the M2 pin accesses, and routing passes to the end, judged on the violation count after the third pass.

Not run in this record: detailed routing to the end, the final report, the GDS, the clock-layer report and every sign-off check of the routed block. The one-pass database is dirty and was used only to count violations.
