Run r22: setup repair at placement, routed and signed off
=========================================================

Run r22 takes the RTL of commit a20d368 through the committed flow of commit 949324b to GDS in a build folder of its own, and the whole sign-off runs on it. It starts from the synthesis and floorplan of run r21 (the same netlist and floorplan, the north pins off the SRAMs); placement and the clock tree ran on 4 threads, global routing on 4, detailed routing on 12, each through ``make`` or the flow's own targets as ``make route`` calls them.

The change
----------

The stock placement stage repairs only transitions and loads, so the bounded setup repair after the clock tree started far behind (run r21: -123.2 ps, 283 endpoints) and spent its moves on paths that sizing and threshold swaps fix as well at placement. Commit 949324b adds ``flow/scripts/post_resize.tcl``, which runs the same bounded repair (200 moves, the worst 5% of the failing endpoints) on the globally placed cells with ideal clocks, before detailed placement legalises them. On run r21's global placement it took 62 seconds: -67.3 ps (100 endpoints) to +0.8 ps, with 470 resized cells (425 of them threshold swaps), 25 buffers put in, 10 taken out and one cell cloned.

Placement
---------

From ``make place-report`` at the aged slow corner, ideal clocks::

    setup at slow corner: WNS -2.5 ps, TNS -2.5 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -12.1 ps (ideal clocks)
    cells: 124105, 16260 um2 of cells, 3277 um2 of macros, 55.2% of the 35375 um2 core
    threshold voltages: RVT 71150, LVT 40103, SLVT 12852 (10.4% SLVT, the specification allows 32%)

The placed target (about -60 ps) is met. Without the repair the same placement reads -70.5 ps (run r21). ``make ci-place`` and ``make check-placed`` (12 of 12) passed on this placement, and so did sign-off's early checks (lock, placement, constrained, exceptions, sdc).

Clock tree and global routing
-----------------------------

After the tree, the bounded setup repair took -73.0 ps (195 endpoints) to -34.1 ps, and the hold repair put in 6,812 buffers::

    worst slack max -35.14, tns max -791.61, worst slack min 9.10 (r21: -49.28, -2101.03, 8.62)
    post_cts: clk at slow 14963 registers, insertion 247.0 to 306.1 ps (mean 282.4), skew 59.1 ps

Global routing took 30 min 50 s and 7 extra iterations to clear its overflow, 1,205,446 um. Its transition repair put in 1,267 buffers on 819 nets, and the setup repair took -176.0 ps (402 endpoints) to -60.7 ps. Read afterwards with the diagnosis script of run r17 (flow constraints, global-route parasitics)::

    r22: worst slack max -63.24, tns max -2441.54, worst slack min 9.60, slew violations 219
    r21: worst slack max -77.01, tns max -4728.12, worst slack min 9.92, slew violations 237
    r15: worst slack max -103.07, tns max -11067.63, worst slack min 2.04, slew violations 479

308 nets have guides more than 40 um beyond their half-perimeter (18,659 um in all, the longest 140 um; run r15 508, run r19 735), 21 of them in x 120 to 160, y 120 to 167 um, where run r19 had 340.

Detailed routing and finishing
------------------------------

Detailed routing (12 threads) took 56 min and six passes, with a peak of 42.3 GB, and left no violation: 43,334 / 7,873 / 6,449 / 259 / 8 / 0 (run r15: eight passes, 81 min, one left). Wire 978,548 um (run r15 998,629 um). Filling and the GDS took 6 min 40 s.

Sign-off
--------

The whole ``signoff run signoff/quercus_rtr.toml -j 11 --record`` on the build folder took 36 min: SIGNOFF FAIL, 23 passed. It failed on routing and clocks only because the pending rows for run r15's router marker and clock transition found nothing left to hold: the router's checker reports 0 violations, and the clock transition passes at every corner (worst 36.4 ps at TT, against 56.0 ps in run r15). The list is restated from this run, without those rows. Open:

- setup at the aged slow corner: -84.3 ps, 168 of 32,532 endpoints, 3.77 ns in all, worst from ``u_allocator.filling[23]`` to ``u_allocator.input_busy[3]`` (run r15: -125.3 ps, 380, 10.83 ns);
- transition: 352 pins over 100 ps at SS (worst 222.7 ps at the input buffer ``input1521/A`` and 222.4 ps at the hold buffer output ``hold67974/Y``), 55 at TT, 18 at FF (run r15: 622, 212, 121);
- gate-level ``core_reset``: the same failure at cycle 7412 on both netlists, from every start (the 'tool:' rows).

Passed, among the rest: hold, worst +2.2 ps at FF (on a scan path, ``u_output_xm.spare[0][28]`` to ``[31]``) and +23.1 ps at SS; clock port skew 22.9 ps at SS for clk; DRC with no marker on the 75 windows drawn; LVS with no short or open; static drop 2.01% on VDD (14.1 mV at ``sram_clock_buffer_13``) and 1.55% on VSS (limit 2.5%); power 153.7 mW on the uniform workload; coverage 99.6% of lines and 99.3% of branches; mutants 29 of 30 and 19 of 20 caught, the same two survivors as before; head latency 5 cycles, permutation 1.0, uniform 0.789.

Own checks
----------

``make own-checks`` on the final database: the SLVT share (13.0% of 133,671 logic cells), utilisation (59.3%), outline, keep-out, pin sides and macros pass; clock insertion and skew pass (clk: 14,991 pins, latest 338.2 ps, mean 306.4 ps, skew 73.8 ps; pclk 261.7 ps and 50.6 ps); the scan-shift simulation of all chains and the four-state simulation pass. The clock-layer check fails: 93.96 um of the trunk lies on M2 to M4 beyond pin access on 60 of 462 nets (run r15: 77.6 um on 54). Of the twelve bad-input cases, eleven fail their check as they should; ``clock_trunk_low`` cannot be judged while its check fails on the good database, as in run r15.
