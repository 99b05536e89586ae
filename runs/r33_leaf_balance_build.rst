Run r33: copy_busy mend and leaf balance, from an empty build folder
====================================================================

Run r33 builds commit 2280724 in a fresh clone with ``build/`` linked to an empty folder, by ``make signoff``, started at 05:32:49. It adds the ``copy_busy`` mend, the leaf balance of ``flow/scripts/clock_balance.tcl`` in the tree stage and the routed ECO stage, and a routed transition repair. The routed ECO stage was changed during the run, before it ran, so the run is not one make of one commit:

- At 08:12, when the ECO stage began, make was stopped and started again at commit 07dbc08, which puts the transition repair (``route_resize.tcl``) and a second detailed routing (``route_reroute.tcl``) ahead of the threshold swaps. Every earlier stage stamp read "inputs unchanged".
- At 08:28 the clone was brought to commit 48f9f35 (hold mending in ``route_eco.tcl``) before that step ran, and the ECO and finishing stamps were rewritten by hand with ``scripts/flow/stamp.sh``.
- At 09:34 the second routing read -220.9 ps and 260 pins over the transition limit, against -76.6 ps and 236 pins on the first routing. make was stopped and started again at commit a339813, whose ECO stage is the swaps, leaf balance and hold mending on the first routing's wires.
- At 10:25, once the views were built, make was stopped, the timing models and abstract were committed (0610770), and ``make signoff`` ran again at that commit with every stage up to date. Its sign-off is the one below.

Stages
------

Synthesis gave 113,407 cells. Placement resized to +0.31 ps. The tree stage put 228 of 231 gate clusters in columns and 64 registers on 13 useful-skew chains. Its first leaf balance round moved one gate (``u_input_xm.u_buffer_manager.g_next[6].slot_clk``, 264.4 to 272.0 ps against a floor of 270.9 ps), and the second found none below the floor::

    post_cts: clk at slow 14965 registers, insertion 253.2 to 297.9 ps (mean 275.9), skew 44.7 ps
    worst slack max -13.67

Global routing ended at -52.8 ps with 175 pins over the transition limit (run r31: -45.9 ps, 258). Detailed routing took nine passes (43,162, 7,951, 6,379, 282, 23, 3, 2, 2, 0) in 1 h 7 min, with a peak of 43.8 GB.

The routed ECO stage, against the extracted wires of that routing::

    route_eco: before the swaps: setup WNS -76.6 ps, TNS -2.558 ns, 236 pins over their transition limit
    route_eco: after the transition swaps: setup WNS -18.2 ps, TNS -0.099 ns, 158 pins over their transition limit
    clock_balance: routed: 53 leaf nets below the floor, 38 drivers moved
    route_eco: after the clock balance: setup WNS -27.6 ps, TNS -0.250 ns, 158 pins over their transition limit
    route_eco: 5 cells made slower for hold
    route_eco: after the hold mending: hold at the fast corner with its own derates, worst slack -0.4 ps

The leaf balance cost 9.4 ps of setup. A trial of the stage on the same database with the routed balance left out (build folder of its own, 4 threads) read -18.2 ps of setup and -0.7 ps of hold at its end. Its skew was not measured.

The transition repair with a second routing (commit 48f9f35) repaired 184 violations on its own estimate (65 cells resized, 90 buffers), but the second routing from the guides gave long nets behind BUFx2 wire buffers (129 ps on ``wire73661/Y`` on the worst path, -220.9 ps). Its scripts stay in the tree, outside the flow. Run in one session with the unchanged nets' wires kept, on run r31's database, its router reached 44.6 GB within a third of its first pass and was stopped by the kernel.

Sign-off
--------

At commit 0610770::

    PASS  rebuilt      3 of 3 items passed, 1 s
    OPEN  electrical   7 of 13 items passed, 676 s
            fail slew/func/SS: 158 pins over; worst place59171/A 0.1929 ns (at most 0.1)
    FAIL  slack        39 of 42 items passed, 680 s
            fail hold/func/FF: -0.003932 ns (at least 0), zp_rx_data[119] to u_input_zp.flit_data[119]$_SDFF_PP0_/D; 11 of 32532 endpoints miss
            fail setup/func/SS: -0.027638 ns (at least 0), u_allocator.read_vc[6]$_SDFFE_PP0N_/QN to u_allocator.send_tail[1]$_SDFF_PP0_/D; 26 of 32536 endpoints miss
    SIGNOFF FAIL quercus_rtr (not signed off): 26 passed; failed: slack; open: size, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r31
     - r33
   * - setup at SS, ps
     - -32.9
     - -24.0
     - -27.6
   * - hold at FF, ps
     - +4.3
     - +0.06
     - -3.9
   * - pins over 100 ps at SS / TT / FF
     - 114 / 51 / 37
     - 192 / 89 / 56
     - 158 / 51 / 34
   * - clk skew (own check), ps
     - 65.2
     - 97.5
     - 83.3
   * - worst clock pin transition SS / FF, ps
     -
     - 80.6 / 85.9
     - 89.0 / 92.8
   * - clock wiring below M5, um
     - 79.98
     - 25.40
     - 17.10
   * - IR drop VDD / VSS
     - 1.56% / 1.65%
     - 1.91% / 1.56%
     - 1.59% / 1.55%
   * - power at TT, mW
     - 153.4
     - 154.1
     - 153.2

Own checks: layout (SLVT 12.5%), scan, xcheck and the wire case pass. The clock check fails on clk skew (83.3 ps, earliest 266.2 ps at ``u_input_xm.u_buffer_manager.g_next[6].pointer[2]``, latest 349.5 ps at ``u_allocator.read_tail[5]``), the clock-layer check fails (17.10 um on 22 nets), own-check-cases is 13 of 14 with ``clock_trunk_low`` not judged, and ``make clock-slew`` fails (58 / 23 / 27 pins over 50 ps). ``make signoff`` exited with status 2 at 11:51:46.

Not done: the route picture of this run was not drawn, and CI was not run on these commits.
