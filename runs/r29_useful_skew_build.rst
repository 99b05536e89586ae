Run r29: useful skew after the tree, from an empty build folder
===============================================================

Run r29 builds commit 0172eed in a fresh clone with ``build/`` linked to an empty folder, by ``make signoff`` alone, every stage at its pinned thread count. Against run r27 it changes one thing: ``post_cts.tcl`` sources ``useful_skew.tcl`` right after the constraints are read, so that registers which end failing setup paths and start paths with room move to later clock branches (run record r28). The trials of run r30 shared the machine during placement, the tree and global routing (eight threads at most), and one of them during detailed routing until memory ran short and it was stopped.

Stages
------

Synthesis and placement gave run r27's figures line for line (``worst slack max -26.28``, ``tns max -398.13`` after resizing). The tree stage moved 46 registers onto 18 chains, the same as the trial of run r28 on run r26's placement::

    useful_skew: latest register clock 333.5 ps
    useful_skew: round 1, 17 chains lengthened
    useful_skew: round 2, 2 chains lengthened
    useful_skew: 46 registers on 18 chains
    post_cts: clk at slow 14963 registers, insertion 248.9 to 306.5 ps (mean 278.3), skew 57.6 ps
    worst slack max -35.84
    tns max -909.31

Global routing ended its setup repair at -45.7 ps (``final | ... -45.691 | ... 109 | u_allocator.send_tail\[1\]$_SDFF_PP0_/D``), put in 454 hold buffers and lifted 24 clock legs (80.9 um) on 487 nets above the leaf buffers. Detailed routing needed eight passes of the 64 allowed and ended with no violation (43,189, 8,513, 6,726, 343, 39, 1, 1, 0), in 55 min 50 s at 12 threads with a peak of 43.9 GB.

The routed ECO stage, against the extracted wires::

    route_eco: before the swaps: setup WNS -76.7 ps, TNS -3.006 ns, 333 pins over their transition limit
    route_eco: after the setup swaps: setup WNS -32.9 ps, TNS -0.458 ns, 329 pins over their transition limit
    route_eco: transition round 1, 121 drivers swapped to SLVT, 12 pins or drivers left as they are
    route_eco: after the transition swaps: setup WNS -32.9 ps, TNS -0.457 ns, 114 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 3.8 ps
    route_eco: 722 cells swapped, SLVT 13.1% of 132447 core cells
    route_eco: all 135093 nets with detailed wires keep them

Times from the stage logs: synthesis 7 min 5 s, global placement 19 min 16 s, resizing 2 min 16 s, detailed placement 1 min 39 s, the tree 14 min 14 s, global routing 32 min 21 s, detailed routing 55 min 50 s. The flow reached the filled database at 08:24:45, 2 h 15 min 48 s after the start at 06:08:57, and the finished database at about 08:44. Sign-off ended at 09:23:50.

Sign-off
--------

``signoff run signoff/quercus_rtr.toml -j 8 --record``, called by ``make signoff`` at commit 0172eed::

    FAIL  rebuilt      1 of 3 items passed, 1 s
            fail views/quercus_rtr_SS.lib: 1 entries differ from build/views/quercus_rtr_SS.lib: (its groups)
            fail views/quercus_rtr_FF.lib: 1 entries differ from build/views/quercus_rtr_FF.lib: (its groups)
    OPEN  electrical   7 of 13 items passed, 440 s
            fail slew/func/SS: 114 pins over; worst _146091_/B1 0.2123 ns (at most 0.1), _168229_/B1 0.2123 ns (at most 0.1)
    OPEN  slack        41 of 42 items passed, 444 s
            fail setup/func/SS: -0.032885 ns (at least 0), u_output_zm.room_length[2]$_SDFF_PP1_/QN to u_allocator.send_tail[1]$_SDFF_PP0_/D; 29 of 32532 endpoints miss, by 0.4572 ns in all
    SIGNOFF FAIL quercus_rtr (not signed off): 26 passed; failed: rebuilt; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The committed timing models are run r27's, and the chains changed the block's clock arrivals and pin loads (the SS model's ``clk`` input capacitance 0.6881 to 0.6955 fF, its area 20,666.6 to 20,674.2 um2), so ``rebuilt`` fails as it must on a changed layout. The models of this run are not committed, because the flow at the head of the branch has changed since (run record r30). Every other check passed or is open on the pending list.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r27
     - r29
   * - setup at SS, worst, ps
     - -49.5
     - -32.9
   * - setup at SS, failing endpoints / total, ns
     - 39 / 0.953
     - 29 / 0.457
   * - hold at FF, worst, ps
     - +2.8
     - +4.3
   * - pins over 100 ps at SS / TT / FF
     - 120 / 48 / 46
     - 114 / 51 / 37
   * - worst transition at SS, ps
     - 259.7
     - 212.3
   * - IR drop VDD / VSS
     - 1.55% / 1.65%
     - 1.56% / 1.65%
   * - power at TT, mW
     - 153.2
     - 153.4
   * - clock transition at TT, ps
     - 47.8
     - 43.3
   * - wire length, um
     - 949,182
     - 950,204

The worst path still starts at an output port's room register and ends in the allocator, now at ``send_tail[1]`` behind the Z- output. Its capture clock arrives 29 ps before its launch clock (267.0 against 296.0 ps), where run r27's worst path lost 65 ps, and its capture register is still an LVT scan flop, which the capture register swaps of run record r30 address.

The routed picture that ``flow/scripts/route_image.py`` draws from run r29's GDS is ``runs/r29_route.png`` (M5 to M7).

Own checks
----------

Layout (SLVT 13.0% of 133,360 logic cells, utilisation 59.1%), clocks (``clk`` 14,991 pins, latest 330.4 ps, skew 65.2 ps, so the chains stayed within the tree's latest clock; ``pclk`` latest 243.5 ps, skew 15.9 ps), the scan shift and the four-state simulation pass. The clock-layer check fails with 79.98 um below M5 on 61 of 487 nets (run r27: 76.17 um on 61 of 450); the 37 new nets are the chains' nets.

``make signoff`` exited with status 2 at 09:54:48, 3 h 45 min 51 s after the start: ``make own-check-cases`` passed 13 of 14, with ``clock_trunk_low`` not judged while its check fails on the good database.
