Run r25: the whole build from an empty build folder by make signoff
===================================================================

Run r25 builds commit aab62af in a fresh clone with ``build/`` linked to an empty folder, by ``make signoff`` alone, every stage at its pinned thread count (placement and the tree at 12 threads, global routing at 8, detailed routing at 12, the routed ECO stage at 8). Against run r22 it carries the RTL that refuses NODE and SIZE writes outside the ring (commit bc3bf01), and the three flow changes that run r24 kept: the hold repair at each corner's own clock derate after the tree and after global routing, with no transition repair after it; 400 setup moves at global routing; and the routed ECO stage of threshold swaps against the extracted wires.

An earlier start of the same build in the morning of this date was lost with the machine; this run began again from an empty folder and a fresh clone.

Stages
------

Flow figures, each from the stage's own log, at the aged slow corner (setup) and at the fast corner with its own derates (hold)::

    3_4_place_resized.log  worst slack max -26.28    tns max -398.13
    4_1_cts.log            worst slack max -35.71    tns max -1065.14
                           [INFO RSZ-0032] Inserted 3082 hold buffers.
                           post_cts: hold at the fast corner with its own derates, worst slack 8.9 ps
                           post_cts: hold at the slow corner with its own derates, worst slack 11.1 ps
                           post_cts: clk at slow 14963 registers, insertion 248.9 to 305.8 ps (mean 278.1), skew 56.9 ps
                           post_cts: clk at fast 14963 registers, insertion 168.7 to 204.1 ps (mean 188.8), skew 35.4 ps
    5_1_grt.log            repair_design: 342 resized, 1250 buffers on 787 nets
                           setup repair: final WNS -53.834 ps, endpoint TNS -3864.6 ps, 239 violating endpoints
                           [INFO RSZ-0032] Inserted 466 hold buffers.
                           global_route: hold at the fast corner with its own derates, worst slack 10.0 ps
                           global_route: hold at the slow corner with its own derates, worst slack 14.5 ps
                           post_global_route: 12 clock legs lifted to M5 and M6 (23.9 um) on 450 nets above the leaf buffers

.. list-table::
   :header-rows: 1

   * - stage
     - r22
     - r25
   * - placement, WNS (r25 places a new synthesis, of the RTL with the register refusals)
     - -2.5 ps
     - -26.3 ps
   * - clock tree, WNS / TNS
     - -35.1 ps / -0.79 ns
     - -35.7 ps / -1.07 ns
   * - hold buffers after the tree
     - 6,812
     - 3,082
   * - clk skew / insertion at SS after the tree
     - not logged in this form
     - 56.9 ps / 248.9 to 305.8 ps
   * - global route, WNS after repair
     - -60.7 ps
     - -53.8 ps

Detailed routing took 1 h 56 min at 12 threads (peak 42.9 GB) and ended with 3 violations; 949,180 um of wire::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0198] Complete detail routing.

The routed ECO stage read the routed database with its extracted wires (the same extraction as sign-off's) before any swap::

    route_eco: before the swaps: setup WNS -82.2 ps, TNS -5.425 ns, 318 pins over their transition limit
    route_eco: before the swaps: hold at the fast corner with its own derates, worst slack 2.4 ps
    route_eco: before the swaps: hold at the slow corner with its own derates, worst slack 16.6 ps

Against r22's routed database (-84.3 ps, 3.77 ns, 352 pins, +2.2 ps) the worst setup slack and the transitions are a little better and the total negative slack is worse. The 3 routing violations are the router's count; sign-off's DRC and LVS have not yet read this database.

The stage's threshold swaps then gave, by its own timing against the extracted wires::

    route_eco: after the setup swaps: setup WNS -49.5 ps, TNS -0.954 ns, 318 pins over their transition limit
    route_eco: after the setup swaps: hold at the fast corner with its own derates, worst slack 2.4 ps
    route_eco: transition round 1, 111 drivers swapped to SLVT, 11 pins or drivers left as they are
    route_eco: after the transition swaps: setup WNS -49.5 ps, TNS -0.954 ns, 120 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 2.4 ps
    route_eco: after the transition swaps: hold at the slow corner with its own derates, worst slack 16.6 ps
    Error: route_eco.tcl, 134 route_eco: hold70975 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, which is not a threshold swap

The stage's closing check, that every changed cell kept its name but for the threshold suffix, stopped the run, as it is written to. The transition swaps only replace the suffix of a driver's name, so the change came from the setup swaps: ``repair_timing -sequence vt_swap`` took ``BUFx4_ASAP7_75t_SL`` as a threshold twin of the hold buffer ``HB4xp67_ASAP7_75t_R``. On r22's database (run r24) no hold buffer lay on a failing path, so the trial did not meet it. A different cell need not have the same pin shapes, so the routed wires could miss its pins, and the database was not kept. The fix, not yet made or run: after the setup swaps, put each such cell back on its own name's SLVT twin (here ``HB4xp67_ASAP7_75t_SL``), or bar the buffers of another name from the swap, and keep the check.

Not yet run
-----------

Finishing, the views, sign-off and the own checks did not run, since ``make signoff`` stopped at the routed ECO stage. The run has no sign-off verdict, and the README's sign-off figures remain those of run r22.
