Run r31: handshakes that no reset disturbs, from an empty build folder
=======================================================================

Run r31 builds commit cfb0343 in a fresh clone with ``build/`` linked to an empty folder, by ``make signoff`` alone, every stage at its pinned thread count, started at 22:55:43. Against run r29 it changes the RTL of the two clock-crossing handshakes (design review row R24) and brings into one whole build the three flow changes that run r30 judged on run r27's placement: the clock gate columns, the transition repair after global routing's hold repair and the capture register swaps of the routed ECO stage. The locked limits now give ``cells`` as the planned size, 50,000.

Cause and fix
-------------

A core reset that rose while the ``pclk`` side could still see the counter acknowledge cleared the snapshot and set its error bit on its first ``clk`` edge, inside the window in which ``pclk`` could take them, so ``apb_pslverr`` and the read data could each take either value. An APB reset also cleared the counter select at the same edge as its request. The ``clk`` half of both handshakes now has no reset and follows the request, the data behind them has no reset and loads only at its own handshake step, and a core reset only marks the next snapshot of a request that was up during it as an error. The error counters and both loads see the core reset through two flip-flops.

The APB register unit test asserts that no qualified data changes while the other side can see its request or acknowledge, with core and APB resets swept over every phase of a counter read and a copy. On the RTL before the mend it failed 1185 times; with the mend it passes at two, three and four VCs (``make apb-regs-unit``, which also sees it fail on the old error counters). The bench, the four-state simulation and coverage passed at commit dfc6cb4, and sign-off's mutants passed with the two survivors of the pending list.

Stages
------

Synthesis gave 113,707 cells. Placement resized to ``worst slack max -5.53``, and sign-off's early checks on the placed database (lock, placement, constrained, exceptions, SDC) passed, as did its RTL, structure and crossing checks on it (13 of 13 crossings). The size check failed as the locked limit now makes it: ``1.02e+05 cells (at most 75000), buffers and ties aside; 50000 planned``.

The tree stage put 226 of 227 clusters of clock gates in columns and 93 registers on 22 chains::

    post_cts: clk at slow 14965 registers, insertion 230.8 to 300.8 ps (mean 276.0), skew 70.0 ps
    worst slack max -32.42
    tns max -1062.48

Global routing ended its setup repair at -38.6 ps. The transition repair after its hold repair took the pins over the limit from 284 to 75 at -42.3 ps, and hold repair and the incremental route left -45.9 ps and 258 pins (run r29: -45.7 ps). 36 clock legs (184.7 um) were lifted to M5 and M6 on 507 nets above the leaf buffers.

Times from the stage logs: synthesis 5 min 18 s, global placement 12 min 19 s, resizing 1 min 53 s, detailed placement 1 min 26 s, the tree 12 min 40 s, global routing 35 min 58 s.

Detailed routing needed nine passes (44,599, 8,481, 7,173, 324, 11, 4, 3, 3, 0) in 1 h 2 min at 12 threads, with a peak of 44.1 GB.

The routed ECO stage, against the extracted wires::

    route_eco: before the swaps: setup WNS -71.4 ps, TNS -4.409 ns, 368 pins over their transition limit
    route_eco: after the setup swaps: setup WNS -24.0 ps, TNS -0.310 ns, 367 pins over their transition limit
    route_eco: 16 capture registers of failing paths tried on SLVT, 14 stay there
    route_eco: after the transition swaps: setup WNS -24.0 ps, TNS -0.256 ns, 192 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 0.1 ps
    route_eco: 577 cells swapped, SLVT 11.9% of 132420 core cells

Sign-off
--------

``signoff run signoff/quercus_rtr.toml -j 8 --record``, called by ``make signoff`` at commit cfb0343::

    FAIL  rebuilt      1 of 3 items passed, 1 s
    FAIL  size         1 of 2 items passed, 46 s
            fail cells: 1.02e+05 cells (at most 75000), buffers and ties aside; 50000 planned
    OPEN  electrical   7 of 13 items passed, 655 s
            fail slew/func/SS: 192 pins over; worst _149175_/A 0.2333 ns (at most 0.1), place59898/A 0.2281 ns (at most 0.1)
    OPEN  slack        41 of 42 items passed, 659 s
            fail setup/func/SS: -0.02398 ns (at least 0), u_output_zm.room_length[0]$_SDFF_PP1_/QN to u_allocator.send_tail[1]$_SDFF_PP0_/D; 27 of 32536 endpoints miss, by 0.2556 ns in all
    SIGNOFF FAIL quercus_rtr (not signed off): 25 passed; failed: size, rebuilt; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The committed timing models were run r29's, so ``rebuilt`` fails as it must on a new layout, and ``size`` fails because the locked limit now gives the planned 50,000 cells. Commit 9e09b25 takes this run's models and adds ``size`` to the pending list (run r32).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r29
     - r31
   * - setup at SS, worst, ps
     - -32.9
     - -24.0
   * - setup at SS, failing endpoints / total, ns
     - 29 / 0.457
     - 27 / 0.256
   * - hold at FF, worst, ps
     - +4.3
     - +0.06
   * - pins over 100 ps at SS / TT / FF
     - 114 / 51 / 37
     - 192 / 89 / 56
   * - worst transition at SS, ps
     - 212.3
     - 233.3
   * - register clock pin transition at TT, ps
     - 43.3
     - 42.8
   * - IR drop VDD / VSS
     - 1.56% / 1.65%
     - 1.91% / 1.56%
   * - power at TT, mW
     - 153.4
     - 154.1
   * - wire length, um
     - 950,204
     - 973,198

Setup gained 8.9 ps. The worst path still starts at an output port's room register and ends at ``u_allocator.send_tail[1]``, whose capture clock arrives 49.6 ps before its launch clock and whose capture register the ECO stage put back on LVT, because on SLVT it kept only 8.6 ps of hold. Hold at FF is +0.06 ps, against the flow's own 0.1 ps. The transition repair after global routing did not carry over to the routed wires: the ECO stage started from 368 pins (run r29: 333) and ended at 192 (114).

Clock transitions
-----------------

Sign-off's clocks check reads the register and SRAM clock pins at TT (42.8 ps, 15,252 pins). ``make clock-slew`` reads every pin of the clock nets from the views' parasitics, one session for each mode and corner. In the functional mode::

    clock_slew: func SS: worst 80.6 ps at clkbuf_4_11_0_u_output_ej.data_clk/A, 19108 clock pins on 1824 nets, 59 over 50 ps
    clock_slew: func TT: worst 80.6 ps at clkbuf_4_11_0_u_output_ej.data_clk/A, 19108 clock pins on 1824 nets, 44 over 50 ps
    clock_slew: func FF: worst 85.9 ps at clkbuf_4_11_0_u_output_ej.data_clk/A, 19108 clock pins on 1824 nets, 47 over 50 ps

The shift mode reads the same.

The pins over the limit are inputs of leaf buffers, SRAM clock buffers and trunk repeaters. The worst lie on the root net of the ejection output's data register tree behind its clock gate: one BUFx24 drives sixteen BUFx24 leaves spread over about 20 x 20 um (45.6 fF), with 34.9 ps at the driver and 80.6 ps at the far leaves. OpenSTA on sign-off's own SS parasitics and the functional SDC gives the same 80.6 ps, but sign-off's slew report at SS lists 192 pins, all against the 100 ps data limit, so its electrical check does not hold these pins to the clock-path limit of 50 ps. Both are on the pending list. In this run ``make clock-slew`` only wrote the reports; it now also fails when a report has no figure or any pin is over 50 ps, which it does on this run's six reports (checked on copies of them, with a passing and an empty report as the other cases). No repair was made in this layout. A trial through the tree stage at commit 28ff697, in a build folder of its own, read 78.5 ps on the same kind of net with wires estimated from the placement, but run r29's routed register clock pins had read 43.3 ps at TT, so the estimate was not trusted and the tree stage was left as it was for this run.

Own checks
----------

Layout (SLVT 11.9% of 133,333 logic cells, utilisation 59.2%), the scan shift of all sixteen chains (15,248 flip-flops) and the four-state simulation pass. The clock check fails on ``clk`` skew::

    check_clocks: clk_insertion          14993 pins, mean 304.3 ps, latest 341.6 ps at u_input_zp.u_sram_lo.u_macro/wclk (350 at most) PASS
    check_clocks: clk_skew               97.5 ps, earliest 244.1 ps at u_input_inj.u_buffer_manager.vc_tail\[2\]\[4\]$_SDFFCE_PN0P_/CLK (80 at most) FAIL

Only 17 pins arrive more than 80 ps before the latest: the 16 flip-flops of the X+ overflow counter behind its clock gate and one buffer manager register. The tree stage already read 70.0 ps of skew at the slow corner (run r29: 57.6 ps). The clock-layer check fails with 25.40 um below M5 on 28 of 507 nets (run r29: 79.98 um on 61 of 487).

``make own-check-cases`` passed 13 of 14, with ``clock_trunk_low`` not judged while its check fails on the good database, and the routed ECO stage's wire case passed. ``make clock-slew`` ran last. ``make signoff`` exited with status 2 at 02:52:53, 3 h 57 min after the start. The flow reached the filled database at 01:10:02, 2 h 14 min after the start, and the finished database at 01:23:32.

The routed picture that ``flow/scripts/route_image.py`` draws from this run's GDS is ``runs/r31_route.png`` (M5 to M7).

Run r32: sign-off at the commit of the timing models
----------------------------------------------------

Commit 9e09b25 takes run r31's SS and FF timing models (the abstract was unchanged) and puts size on the pending list. ``make signoff`` at that commit, in a fresh clone over a copy of run r31's build folder without its sign-off and check folders, started at 02:15:51. Every stage stamp read "inputs unchanged", the technology files were kept unchanged, and the views were rebuilt::

    PASS  rebuilt      3 of 3 items passed, 1 s
    OPEN  size         1 of 2 items passed, 44 s
    OPEN  electrical   7 of 13 items passed, 459 s
    OPEN  slack        41 of 42 items passed, 463 s
    SIGNOFF OPEN quercus_rtr (not signed off): 26 passed; open: size, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Its figures equal run r31's (setup -23.98 ps, hold +0.057 ps, 154.13 mW), and ``runs/signoff.csv`` holds them. Its own checks and clock transition reports read as run r31's (clk skew 97.5 ps, 25.40 um below M5, 13 of 14 bad-input cases, the same six ``clock_slew`` lines), and ``make signoff`` exited with status 2 at 03:43:46 on the failing own checks.

``.ci/run`` ran on commit b1cefde in a fresh clone, under ``env -i`` with only ``PATH``, an empty ``HOME``, ``FLOW_HOME`` and ``PDK_ROOT`` set, beside run r32's own checks: ``ci: 7 passed, 0 failed`` in 1,745 s.
