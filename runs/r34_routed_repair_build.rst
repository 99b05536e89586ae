Run r34: routed repair stage, from an empty build folder, without sign-off
=========================================================================

Run r34 builds the design in a fresh clone with ``build/`` linked to an empty folder. It has no sign-off: its ``make signoff`` stopped twice in the new routing step of the routed ECO stage, and the time left in the session did not allow the ECO stage to be made again and signed off. The routing step was then run by hand on the run's own placed database, and the last figures below are read from that.

- 15:15:46, commit 9462e9a: ``make route``, from synthesis to the filled, routed database (``5_3_fillcell.odb``). Its detailed routing was held (SIGSTOP) from 16:51:59 to 16:55:13 while a trial of the repair stage, without routing, ran on run r33's database in a build folder of its own. make exited 0 at 18:17:52.
- 18:17:52, commit 7b95073, which changes only the routed ECO stage and its inputs: ``make signoff``. Every stage stamp up to routing read "inputs unchanged". The repair stage's detailed routing, in the session that also held the timing data, reached 46 GB of the machine's 47 and stopped 14 minutes in with ``[ERROR DRT-1231] Pin u_input_xm.u_buffer_manager.g_next\[38\].pointer\[5\]$_SDFF_PP1_/SE does not have access point``. The Tcl error carried only ``DRT-1231``, so the retry in the session did not see the pin; make exited 2 at 19:11:29.
- 19:28:33, commit 2992004, with the routing in a session of its own and the retry in the Makefile: ``make signoff`` made the whole ECO stage again. The first try of the routing stopped on the same pin after 11 minutes at 40.7 GB; the second stopped at once, because it looked the pin up with its backslashes taken off. make exited 2 at 20:17:38.
- 20:25, commit 15e562c, which looks the pin up by the router's own name: the routing step of the ECO recipe, by hand, with the pin listed, then ``extract.tcl`` on its result.

Stages up to routing
--------------------

Synthesis, floorplan, placement and the tree stage wrote databases byte for byte equal to run r33's (sha1 of ``1_synth.odb`` to ``4_cts.odb``). The global-routing database differs in its bytes, but its log equals run r33's in every figure (-52.8 ps, 175 pins over the transition limit), and detailed routing took the same nine passes (43,162, 7,951, 6,379, 282, 23, 3, 2, 2, 0 violations), in 1 h 25 min.

Routed ECO stage
----------------

Threshold swaps (``route_eco.tcl``), as in run r33 up to the leaf balance. The balance's floor now lies 77 ps below the latest sink; it moved five drivers, and the guard (``flow/scripts/clock_guard.tcl``) stepped ``clkbuf_1_0__f_clk_trunk_tap_5_net`` back from RVT to LVT, which had cost 9.2 ps on the path from ``u_allocator.read_vc[6]``::

    route_eco: after the transition swaps: setup WNS -18.2 ps, TNS -0.099 ns, 158 pins over their transition limit
    clock_balance: routed: 6 leaf nets below the floor, 5 drivers moved
    clock_guard: routed: worst slack -27.6 ps, clkbuf_1_0__f_clk_trunk_tap_5_net back from BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L
    clock_guard: routed: 1 swaps undone, worst slack -18.4 ps
    route_eco: 482 cells swapped, SLVT 12.6% of 131309 core cells

Repair (``flow/scripts/route_repair.tcl``), timed on the first routing's extracted wires, with the nets that it makes timed without wires until they are routed::

    route_repair: before: setup WNS -18.4 ps, TNS -0.125 ns, 158 pins over their transition limit
    route_repair: 72 pins over the limit left to the repair, 16 nets held for setup
    route_repair: after the transition repair: setup WNS -18.4 ps, TNS -0.125 ns, 103 pins over their transition limit
    route_repair: 12 held nets' drivers on a stronger master
    route_repair: after the stronger drivers: setup WNS -18.4 ps, TNS -0.122 ns, 66 pins over their transition limit
    clock_balance: repair: clock_balance_10207573640 from BUFx4f_ASAP7_75t_SL to BUFx4_ASAP7_75t_R, earliest sink of u_input_xm.u_buffer_manager.g_next\[6\].slot_clk 266.2 -> 302.6 ps
    clock_balance: repair: clknet_1_0__leaf_clk_trunk_tap_5_net from BUFx24_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, earliest sink 272.3 -> 273.2 ps
    route_repair: after the clock balance: setup WNS -22.1 ps, TNS -0.155 ns, 66 pins over their transition limit
    route_repair: after the setup sizing: setup WNS 0.0 ps, TNS 0.000 ns, 66 pins over their transition limit
    [INFO RSZ-0032] Inserted 53 hold buffers.
    route_repair: after the hold repair: hold at the fast corner with its own derates, worst slack 6.0 ps
    route_repair: 138503 cells, 242 of them new or changed, wires taken off 492 nets

Routing of the repair
---------------------

The repair's own database (``5_5_repair_placed.odb``) keeps the routed wires of every net but the 492 whose cells changed or moved. Routing it in detail (``route_repair_route.tcl``, 12 threads, 40.7 GB at most) went as follows:

- In the repair session at commit 7b95073: stopped 14 minutes in, on ``u_input_xm.u_buffer_manager.g_next\[38\].pointer\[5\]$_SDFF_PP1_/SE``, at 46 GB.
- Session of its own at commit 2992004, first try: stopped on the same pin after 11 minutes. Second try: stopped at once, since the pin's lookup dropped the backslashes of the database's name.
- By hand at commit 15e562c, with the wires of that pin's net (net64036, 13 pins) taken off: the first pass ended with 2,847 violations, and the second stopped after 23 minutes on ``u_input_zm.u_buffer_manager.g_link\[33\].entry\[4\]$_DFF_P_/SI``. A third try, with net70290 unwired as well, started at 20:57.

Both pins belong to scan flip-flops whose nets the repair did not change. Why the router finds no access point on them was not looked into; taking their nets' wires off is the remedy that was at hand.

The third try, with both nets unwired, routed clean in seven passes (2,847, 399, 337, 5, 3, 3, 0 violations) by 21:31:52. ``extract.tcl`` then extracted it, and a session of the flow's own timing (both corners from that one extraction, as in the ECO stage) read::

    figures 5_5_repair: setup WNS -72.1 ps, TNS -1.938 ns, 96 pins over their transition limit
    figures 5_5_repair: hold at the fast corner with its own derates, worst slack 3.4 ps
    figures 5_5_repair: hold at the slow corner with its own derates, worst slack 2.5 ps
    figures 5_5_repair: clk earliest 273.3 u_input_xp.u_buffer_manager.g_link[4].entry[4]$_DFF_P_/CLK latest 349.7 u_allocator.read_tail[5]$_SDFF_PP0_/CLK skew 76.4

Skew (76.4 ps by this session's count of register and SRAM clock pins), transitions (96 pins at SS) and hold come where the stage aimed, but setup is far worse than the 0.0 ps that the repair read before routing, and worse than run r33 (-27.6 ps). The worst path, from ``u_output_zp.room_length[2]`` to ``u_allocator.read_valid[3]``, spends 156.5 ps from ``place59449/Y`` to ``place59447/Y``. The step that gives held nets a stronger driver had moved ``place59449`` from BUFx10 to BUFx24 (3.7 um away), so its net to ``place59447``, which runs 77 um across the die, lost its wires and was routed again: the summed resistance of its segments in the extraction went from 3.77 to 6.98 kohm (71 to 165 segments) and its capacitance from 26.4 to 29.6 fF. The repair had timed that move on the net's old wires. No cell moved more than 5.3 um in the legalisation.

The finishing stage and sign-off were not run on this database.

What is left
------------

- No sign-off of this layout, and no own check on it: the figures above are the flow's own.
- Setup: a resized or buffered driver's net is routed again and may come back with other wires than those the repair timed. Next: leave long nets (such as the 77 um net above) out of the driver changes, or buffer them near their loads, and time the changed nets on placement's estimate rather than their old wires before accepting a move.
- The clock transition miss (89.0 ps at SS on ``clkbuf_leaf_10_clk_trunk_tap_7_net/A`` in run r33, against 80.6 ps in run r31) is not addressed by this stage: the pins over 50 ps sit on ``clknet_1_1__leaf_clk_trunk_tap_7_net``, whose BUFx24 driver stands 15 to 28 um west of the eight leaf buffers that it drives.
- The repair stage's guard against routing violations has no bad-input case.

