Run r27: the release build from an empty build folder
=====================================================

Run r27 builds commit c7e7f94 in a fresh clone with ``build/`` linked to an empty folder, by ``make signoff`` alone, every stage at its pinned thread count. Against run r26 it changes one setting: detailed routing runs the router's own 64 passes instead of 8, and the router stops once no violation is left. No stage was redone or changed during the run. The trials of run r28 shared the machine with it during placement, the tree, global routing and sign-off (four threads at most, memory watched), so its stage times are longer than run r26's.

Stages
------

Every stage through global routing gave the same figures as runs r25 and r26, line for line::

    3_4_place_resized.log  worst slack max -26.28    tns max -398.13
    4_1_cts.log            [INFO RSZ-0032] Inserted 3082 hold buffers.
                           post_cts: clk at slow 14963 registers, insertion 248.9 to 305.8 ps (mean 278.1), skew 56.9 ps
                           worst slack max -35.71    tns max -1065.14
    5_1_grt.log            final |      28 |    1069 |       77 |      0 |    80 |    +0.0% |  -53.834 |   -68678.6 |    -3864.6 |    239 | u_allocator.read_tail\[1\]$_SDFF_PP0_/D
                           [INFO RSZ-0032] Inserted 466 hold buffers.
                           post_global_route: 12 clock legs lifted to M5 and M6 (23.9 um) on 450 nets above the leaf buffers

Detailed routing ran the same first eight passes as run r26, to 3 violations, and then its ninth::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:08:35, elapsed time = 00:00:49, memory = 36930.41 (MB), peak = 42863.01 (MB)
    Total wire length = 949181 um.

The ninth pass took 49 s and cleared the three violations, among them the two M3 spacing markers between VSS and ``_100360_`` and ``net59139`` that run r26's sign-off read (the third, ``shadow_clk`` against VDD on M3, sign-off had not counted). Detailed routing took 1 h 5 min at 12 threads with a peak of 43.9 GB (run r26: 52 min 35 s, alone on the machine).

The routed ECO stage::

    route_eco: before the swaps: setup WNS -82.2 ps, TNS -5.425 ns, 318 pins over their transition limit
    route_eco: after the setup swaps: setup WNS -49.5 ps, TNS -0.953 ns, 318 pins over their transition limit
    route_eco: after the transition swaps: setup WNS -49.5 ps, TNS -0.953 ns, 120 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 2.4 ps
    route_eco: 637 cells swapped, SLVT 12.9% of 132399 core cells
    route_eco_apply: 637 cells swapped
    route_eco: all 135045 nets with detailed wires keep them

Times from the stage logs: synthesis 7 min 37 s, floorplan 1 min 18 s, global placement 16 min 31 s, resizing 2 min 19 s, detailed placement 1 min 21 s, the tree 11 min 20 s, global routing 33 min 51 s, detailed routing 1 h 5 min 15 s, filling 19 s; the flow reached the filled database 2 h 20 min 35 s after the start (23:48:49 to 02:09:24). Extraction and the routed ECO stage took 9 min 36 s (to 02:19:00), finishing, its report and the views 11 min 45 s (to 02:30:45), and sign-off 30 min 14 s at 8 cores.

Views
-----

The abstract and the SS timing model came out byte for byte as committed. The FF model differs in one arc, the earliest ``clk`` insertion (``min_clock_tree_path``), 148.82 and 152.20 ps rise and fall against 148.63 and 151.99 ps: the ``shadow_clk`` net's wiring changed in the ninth routing pass. Sign-off's ``rebuilt`` check passed, since Liberty figures need agree within 1%. The FF model of this run is committed with the release.

Sign-off
--------

``signoff run signoff/quercus_rtr.toml -j 8 --record``, called by ``make signoff`` at commit c7e7f94::

    FAIL  routing      6 of 7 items passed, 1362 s
            fail pending/rules/Metal_Spacing/M3: nothing fails under the pending row quercus_rtr:routing:rules/Metal_Spacing/M3: remove the row
    OPEN  electrical   7 of 13 items passed, 454 s
            fail slew/func/SS: 120 pins over; worst place61929/A 0.2597 ns (at most 0.1)
    OPEN  slack        41 of 42 items passed, 458 s
            fail setup/func/SS: -0.049521 ns (at least 0), u_output_zp.room_length[2]$_SDFF_PP1_/QN to u_allocator.read_tail[1]$_SDFF_PP0_/D; 39 of 32532 endpoints miss, by 0.9533 ns in all
    SIGNOFF FAIL quercus_rtr (not signed off): 26 passed; failed: routing; open: slack, electrical

The routing rules now pass with no marker (``rules: 0 violations``), and the one failure is the pending row of the M3 markers that no longer exist: sign-off fails a pending row under which nothing fails. The release commit removes that row and changes nothing that any flow stage or view reads; the sign-off at that commit follows below.

Every other figure equals run r26's: hold met everywhere (worst +2.8 ps at FF), LVS, DRC (258 rules), parasitics, IR (VDD 1.55%, VSS 1.65%), power 153.2 mW, clock transition 47.8 ps at TT, coverage 99.8% and 99.6%, mutants 29 of 30 and 19 of 20, gate-level simulation 24 of 24.

The routed picture that ``flow/scripts/route_image.py`` draws from run r27's GDS is byte for byte run r26's (``runs/r26_route.png``), so no new picture is committed.

Own checks
----------

The own checks ran after sign-off in the same ``make signoff``: layout (SLVT 12.8% of 133,312 logic cells, utilisation 59.1%, outline, keep-out, pin sides, macros), clocks (``clk`` 14,991 register and SRAM clock pins, latest 331.9 ps, skew 67.0 ps; ``pclk`` 287 pins, latest 243.9 ps, skew 17.7 ps), the scan shift of all sixteen chains (15,246 flip-flops), the four-state simulation and the routed ECO stage's wire check against its bad input pass. The clock-layer check fails with 76.17 um below M5 on 61 of 450 nets, the same as run r26 (only ``shadow_clk`` changed, and its wiring below M5 stays within pin access), and so ``make own-check-cases`` passes 13 of 14, with ``clock_trunk_low`` not judged.

At 03:17, a command that stopped a trial run by its command line (``make signoff``) also stopped the top ``make`` of run r27, while its own checks ran; the own checks' own ``make`` ran on to its end, and the figures above are from its logs. So run r27 has no exit status of its own; with the clock-layer check failing it would not have been zero. The run at the release commit below has one.

A new checkout over a kept build folder
---------------------------------------

To run sign-off at the release commit without a second build, run r27's build folder was copied and a fresh clone of that commit linked to it. ``make signoff`` then started synthesis again: the technology script, newer in the fresh clone than its output, rewrote ``quercus_rtr.tech.sdc``, and synthesis's database depends on that file's date. The run was stopped within a minute, and the copy was made again from run r27's folder. Commit aa7c4e4 has the script replace its files only when their content changes; with it, the same start found every stage up to date (``stamp: ... inputs unchanged``, ``quercus_rtr.tech.sdc unchanged``) and rebuilt only the views, whose rules go by date.

Sign-off at the release commit
------------------------------

``make signoff`` at commit aa7c4e4 (tag ``v1.0``), in a fresh clone linked to a copy of run r27's build folder, started at 03:17:56. It found every flow stage up to date, rebuilt the views by date (byte for byte the committed abstract, SS model and FF model; ``make check-abstract`` 7 of 7), and ran the whole sign-off::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  routing      6 of 6 items passed, 1439 s
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.049521 ns (at least 0), u_output_zp.room_length[2]$_SDFF_PP1_/QN to u_allocator.read_tail[1]$_SDFF_PP0_/D; 39 of 32532 endpoints miss, by 0.9533 ns in all
    SIGNOFF OPEN quercus_rtr (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

Every open item is on the pending list. ``signoff --record`` wrote ``runs/signoff.csv`` unchanged from the committed file.

The own checks of that run gave the same figures as run r27's, check by check: layout, clocks, scan shift, four-state simulation and the ECO wire case pass, the clock-layer check fails (76.17 um on 61 nets) and ``make own-check-cases`` passes 13 of 14. ``make signoff`` exited with status 2 at 04:39:31, after 1 h 21 min 35 s (views about 8 min, sign-off about 35 min, own checks about 38 min, beside the trial of run r28), as the README says it does while an own check fails.
