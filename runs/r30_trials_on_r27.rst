Run r30: clock gate columns, a late transition repair and capture register swaps, tried on run r27's databases
==============================================================================================================

Run r30 tries three changes on copies of run r27's databases, in a clone of its own with ``build/`` linked to a folder of its own, while run r29 used the machine. The placement of r27 is that of r29, since both build the same netlist with the same placement settings (r29's placement log gives r27's figures line for line).

Clock gates in columns
----------------------

In run r27's clock-layer report, 28 of the 61 nets with wiring below M5 run from a leaf buffer to four of the buffer managers' clock gates (37.9 of the 76.17 um). The tree builder clusters those gates four to a leaf buffer, 230 such clusters in all, and their pins lie 1 to 16 um apart, so the router joins them on M2 and M3 although the nets lie above the leaf buffers. The report counts a low segment unless both its ends lie within 1 um of one pin of the net.

``flow/scripts/clock_gate_columns.tcl``, sourced from ``post_cts.tcl`` after the SRAM clock buffers, places each cluster's gates in one column of adjacent rows beside their leaf buffer, at the free site nearest to where the gates were, and makes the gates and the buffer FIRM. Its first form stood the cells against each other, and the tree stage's legalisation check then failed on 255 gates (``DPL-0011 Padding check failed``, ``DPL-0033``), since the flow pads every cell by one site on each side. The form in the flow keeps that padding::

    clock_gate_columns: 231 of 233 clusters of clock gates in columns beside their leaf buffer, 2146.4 um moved in all
    clock_gate_columns: no free column beside 2 leaf buffers: clkbuf_leaf_12_clk_trunk_tap_0_net clkbuf_leaf_2_clk_trunk_tap_5_net

The tree stage of r30 (commit 122d799, at four threads, on r27's placement) ran the useful skew of run r29 and the columns:

.. list-table::
   :header-rows: 1

   * - after the tree
     - r27
     - r29 (useful skew)
     - r30 (useful skew and columns)
   * - worst setup slack, ps
     - -35.71
     - -35.84
     - -35.91
   * - total negative slack, ns
     - -1.065
     - -0.909
     - -0.850
   * - hold buffers
     - 3,082
     - 3,096
     - 3,109
   * - clk insertion at SS, ps
     - 248.9 to 305.8
     - 248.9 to 306.5
     - 248.6 to 306.5

Transition repair after the hold repair at global routing
---------------------------------------------------------

The stage's own transition repair runs before its setup and hold repairs. On run r27's global-routing database, timed at SS with global-route parasitics, 171 pins were over the limit, against the 91 that the stage printed before the hold buffers were placed and routed, and the extracted wires read 318. The extracted slews on the worst pins ran about a fifth over this estimate (259.7 against 214.0 ps on ``place61929/A``, 153.8 against 152.9 ps on ``_117827_/B2``). ``flow/scripts/grt_slew_repair.tcl`` repairs transitions a fifth under the limit after the hold repair, holds with ``set_dont_touch`` every net whose driver has less than 30 ps of setup slack or, at the fast corner, 20 ps of hold slack, and repairs hold again afterwards.

.. list-table::
   :header-rows: 1

   * - global routing
     - r27's database
     - r30
   * - before: WNS, ps / pins over the limit
     - -61.5 / 171
     - -61.0 / 147
   * - after the transition repair
     - -61.5 / 33
     - -61.0 / 18
   * - hold at FF after it, ps
     - -9.3
     - -11.6
   * - after the hold repair and the incremental routes: WNS, ps / pins
     - -61.5 / 33
     - -93.9 / 90
   * - hold buffers of that repair
     - 42
     - 90

At global routing, the hold buffers and the incremental routing of the changed nets undid most of the repair and read 32.9 ps of setup lost, and commit 5aa3f0e took the repair out of the flow. Detailed routing and the routed ECO stage of r30 (below) then showed the estimate wrong on both counts: on the extracted wires the design had 152 pins over the limit against run r29's 333, and after the threshold swaps its setup matched r29's. Commit aa4332e puts the repair back into ``post_global_route.tcl``.

Global routing of every net again
---------------------------------

If the incremental routes of the changed nets were the cause, routing every net again after the repairs would mend it. A diagnosis script read run r29's global-routing database, timed it with global-route parasitics, and ran the stage's ``global_route`` again with the flow's layer adjustments (182 s)::

    reroute_test: incremental routes: setup WNS -54.2 ps, TNS -2.571 ns, 222 pins over their transition limit
    reroute_test: incremental routes: hold at the fast corner with its own derates, worst slack 5.7 ps
    reroute_test: every net routed again: setup WNS -85.8 ps, TNS -5.095 ns, 255 pins over their transition limit
    reroute_test: every net routed again: hold at the fast corner with its own derates, worst slack -5.5 ps

A new route of every net is worse on each figure, so the incremental routes are not what loses the slack, and the flow keeps them. Note that the same database read -54.2 ps here against the -45.7 ps that the stage printed at the end of its setup repair, before the hold buffers were placed and routed.

Capture registers on SLVT
-------------------------

The threshold repair of the routed ECO stage swaps the cells along a failing path, not the register that ends it, and run r27's worst path ended on an LVT scan flop (``u_allocator.read_tail[1]``, 18.5 ps of setup time). ``route_eco.tcl`` now swaps the capture register of each failing setup path to SLVT and keeps the swap where, at the fast corner with its own derates, its data pins and outputs keep the flow's 10 ps hold margin. On run r27's routed database with its extracted wires::

    route_eco: after putting those back: setup WNS -49.5 ps, TNS -0.953 ns, 318 pins over their transition limit
    route_eco: 25 capture registers of failing paths tried on SLVT, 20 stay there
    route_eco: after the capture register swaps: setup WNS -46.5 ps, TNS -0.865 ns, 318 pins over their transition limit
    route_eco: after the capture register swaps: hold at the fast corner with its own derates, worst slack 2.4 ps

The first form looked the register's pins up by a pattern built from the database name, which already holds escaped brackets, found none and kept all 25 swaps unjudged. The stage now stops when it finds no hold slack on a swapped register, and takes the pins from the timing graph. With the 20 ps floor of the transition swaps, 1 of the 25 stayed on SLVT. The swaps are kept (commit 1d430e4).

Detailed routing and the routed ECO stage
-----------------------------------------

r30's global-routing database, with the columns, the useful skew and the transition repair, was routed in detail at 12 threads after run r29 had ended (a first start at 8 threads beside r29's sign-off reached 37.5 GB in its first pass and was stopped, since sign-off used up to 25 GB). It needed eight passes (43,493, 8,447, 6,628, 286, 22, 16, 16, 0), 56 min 6 s and 44.1 GB. The routed ECO stage ran at commit 1d430e4, with the capture register swaps::

    route_eco: before the swaps: setup WNS -113.4 ps, TNS -5.437 ns, 152 pins over their transition limit
    route_eco: after the setup swaps: setup WNS -32.8 ps, TNS -0.582 ns, 150 pins over their transition limit
    route_eco: 21 capture registers of failing paths tried on SLVT, 21 stay there
    route_eco: after the capture register swaps: setup WNS -31.8 ps, TNS -0.494 ns, 150 pins over their transition limit
    route_eco: after the transition swaps: setup WNS -31.8 ps, TNS -0.494 ns, 45 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 0.8 ps
    route_eco: 599 cells swapped, SLVT 13.3% of 132785 core cells
    route_eco: all 135431 nets with detailed wires keep them

.. list-table::
   :header-rows: 1

   * - routed ECO stage, extracted wires
     - r29
     - r30
   * - before the swaps: WNS, ps / pins over the limit
     - -76.7 / 333
     - -113.4 / 152
   * - after every swap: WNS, ps / TNS, ns
     - -32.9 / -0.457
     - -31.8 / -0.494
   * - pins over the limit at the end
     - 114
     - 45
   * - hold at FF, ps
     - 3.8
     - 0.8

The transition repair thus cut the pins over the limit by more than half at the same setup, although global routing's estimate read it 32.9 ps worse. r30 was not taken through sign-off, and its hold at FF (0.8 ps by the stage's own timing) is the least margin of any recent run, so the next whole build must show it at sign-off.

Clock layers and clocks
-----------------------

``make clock-layers`` and ``make check-clocks`` on r30's routed database (commit 1d430e4; the final report ran, the GDS was not written)::

    clock_layers: 487 clock nets above the leaf buffers, 1296 leaf nets
    clock_layers: trunk_below_m5         26.67 um below M5 beyond pin access on 29 nets ... FAIL
    check_clocks: clk_insertion          14991 pins, mean 299.2 ps, latest 329.4 ps ... (350 at most) PASS
    check_clocks: clk_skew               65.1 ps, ... (80 at most) PASS

.. list-table::
   :header-rows: 1

   * - clock nets below M5 beyond pin access
     - r27
     - r29
     - r30
   * - length, um
     - 76.17
     - 79.98
     - 26.67
   * - nets
     - 61 of 450
     - 61 of 487
     - 29 of 487
   * - nets from leaf buffers to clock gates among them
     - 28
     - not counted
     - 0

No net from a leaf buffer to clock gates is left in the list. What remains lies on trunk and gated-clock nets whose loads stand 1 to 3 um apart and which the router joins directly on M3 and M4 (the worst, ``clknet_0_u_output_zm.data_clk``, 5.37 um). The columns are kept; the check still fails, and the routing was done at a thread count and on a database that the flow does not build as such, so the figure is the trial's.
