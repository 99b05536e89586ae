First GDS and whole sign-off run
================================

This run takes the global-route database of run r08 through detailed routing, fill, the final report and the GDS, and runs the whole ``signoff run signoff/quercus_rtr.toml`` on it, however dirty, so that the remaining work is known by class. The database is that of r08 (RTL b76a19d, flow a121483 for placement, the trunk of e51110f with the SRAM hook-up corrected by a one-off script, the power grid before commit f52ce2b, setup repaired at global routing only below -100 ps). It is not what ``make`` builds from the current commit.

Detailed routing
----------------

The first attempt ran the flow's twelve passes with 10 threads. Its first pass ended at 41,425 violations, the same count as r08's first pass, and its second pass had reached 23,614 at 60% after 44 minutes. At that pace twelve passes would not have ended in the session, so it was stopped. The second attempt ran two passes (``DETAILED_ROUTE_END_ITERATION=1`` on the command line, which counts from 0) with 12 threads::

    [INFO DRT-0199]   Number of violations = 41425.
    [INFO DRT-0199]   Number of violations = 7308.
    [INFO DRT-0267] cpu time = 16:41:10, elapsed time = 01:36:58, memory = 38020.62 (MB), peak = 42057.26 (MB)
    Total wire length = 905462 um.   M2 151317  M3 273818  M4 233535  M5 125958  M6 98622  M7 22209
    Total number of vias = 1411543.

Of the 7,308 violations left, 4,403 are end-of-line keep-out (3,588 on M2), 955 end-of-line spacing, 642 metal spacing, 541 rechecks, 537 shorts (402 on M2) and 221 cut spacing (163 on V3). Most lie in the middle of the die, in the 20 um squares between x 80 and 140 um and y 80 and 140 um, north and east of the keep-out, where the flit buses of the seven inputs meet the crossbar. The routing picture (``runs/r11_route.png``, M5 red, M6 purple, M7 teal) shows the same place crowded on M6 and M7.

Fill, final report and GDS took 14 minutes. The final report measured the static drop of this older grid at the slow corner with OpenROAD's default activity (142 mW): 3.78% on VDD and 4.10% on VSS.

Own checks on the final database
--------------------------------

``make own-checks`` on the final database (``RESULTS`` set to this run's folder)::

    check_layout: slvt_share             15266 of 132737 logic cells SLVT, 11.5% (32% at most)            PASS
    check_layout: utilisation            59.2% of the core, ceiling 60%                                   PASS
    check_layout: keepout_wires          3 signal and 0 supply shapes on M1-M4 in the hole 60.6..112.7 x 71.0..112.6 um _054987_ FAIL
    check_clocks: clk_insertion          14984 pins, mean 311.2 ps, latest 337.3 ps (350 at most) PASS
    check_clocks: clk_skew               54.8 ps (80 at most) PASS
    check_clocks: pclk_insertion         287 pins, mean 204.5 ps, latest 213.5 ps (350 at most) PASS
    check_clocks: pclk_skew              20.6 ps (80 at most) PASS
    clock_layers: all   439 trunk nets   M2 192.6  M3 441.5  M4 301.0  M5 3536.9  M6 3717.6  M7 23.2 um
    clock_layers: trunk_below_m5         153.13 um below M5 beyond pin access on 58 nets FAIL

The other checks of the layout passed (outline, keep-out place, cells and obstructions, pin sides, macros). Three wire pieces of one signal net cross the keep-out on M1 to M4, which the obstruction should have prevented. The trunk's own nets keep most of their wire on M5 and M6, but 58 nets above the leaf buffers have wire on M2 to M4 beyond a micron of their pins: the root net has 20.7 um on M4, and the third group's repeater 19.6 um. The tree builder's nets below the taps (``clknet_*``) account for most of the rest.

The scan-shift simulation of the final netlist (``make scan-sim``) pushed a pattern through all sixteen chains, 15,239 scan flip-flops in 1,061 shift cycles, fifteen chains on ``clk`` and one of 285 flip-flops on ``pclk``, each inverted as the SDFH cells' QN output makes it. The four-state simulation (``make xcheck``) found no unknown control output after each reset. Of the twelve bad-input cases (``make own-check-cases``), ten failed their check as they should. The other two, a wire in the keep-out and a trunk wire below M5, could not be judged, because those checks already fail on this run's database, and the harness counts them as failed.

Sign-off
--------

``signoff run signoff/quercus_rtr.toml -j 12 -D results=...`` from commit dc62642, whose RTL, bench, constraints and configuration are those that built this run, took 70 minutes. It ran before ``signoff/pending`` was written, so every miss counts as a failure::

    FAIL  gatesim      22 of 24 items passed, 661 s
            fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 7412: input ready pins read 1111111 in the core reset
            fail final/test=core_reset: fails from seed1, seed2, seed3, ones: (the same)
    FAIL  lvs          6 of 7 items passed, 823 s
            fail shorts: 383 shorts
    FAIL  electrical   7 of 13 items passed, 875 s
            fail slew/func/SS: 91 pins over; worst wire64007/A 0.2694 ns (at most 0.1)
    FAIL  slack        41 of 42 items passed, 886 s
            fail setup/func/SS: -0.11899 ns (at least 0), u_input_zm.u_buffer_manager.filling[0]$_SDFF_PP0_/QN to
                 u_allocator.input_busy[3]$_SDFF_PP0_/D; 294 of 32518 endpoints miss, by 14.8 ns in all
    PASS  power        4 of 4 items passed, 1051 s
    FAIL  ir           0 of 2 items passed, 1384 s
            fail drop/VDD: 3.048 % (at most 2.5), 21.3 mV at u_input_yp.u_sram_lo.u_macro (208.084, 117.6)
            fail drop/VSS: 3.2843 % (at most 2.5), 23 mV at u_input_yp.u_sram_hi.u_macro (208.084, 147.84)
    FAIL  drc          3 of 9 items passed, 1882 s
            fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (110.77, 126.88) ...
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
            note: 45067 markers lie in 19 rules that stock blocks break too, and are not judged
    FAIL  routing      4 of 33 items passed, 2953 s
            (6,751 router markers in 29 rules, and 522 shorts; opens, inside, top_layer and top_supply_layer pass)
    ERROR record       0 of 1 items passed, 0 s
    figures: synth_cells=1.1226e+05 die_area_um2=36199 core_area_um2=35375 cell_area_um2=17491 wire_length_um=9.0546e+05
             power_mw=152.99 period_ns=1.176 setup_slack_ns=-0.11899 hold_slack_ns=0.005255 timed_endpoints=67038
    SIGNOFF FAIL quercus_rtr (not signed off): 21 passed; failed: gatesim, routing, ir, drc, lvs, slack, electrical, record;
             not applicable: frozen, antenna, rebuilt, levels, faults

Lock, design, bench, coverage, mutants (five survivors), size, equiv, rtl, structure, crossings, placement, macros, grid, corners, parasitics, power, clocks, sdc, constrained, exceptions and goals passed. Setup at TT and FF has +241.9 and +340.7 ps, and hold holds at every corner in both modes (+5.3 ps at FF among the ten worst paths reported). Power on the uniform workload is 153.0 mW: 108.7 mW in the SRAMs, 15.4 mW in the clock network, 20.0 mW of other logic and 2.1 mW of leakage.

The misses fall into four classes:

- Routing quality. Two passes leave the router's violations, which the routing, drc and lvs checks and most of the transition misses report. They cluster where the flit buses meet the crossbar. More passes would lower them, at over an hour a pass at this count, but the cause is the crowding, so the next placement needs cell padding for pin access on M2 and more room around the crossbar.
- The allocation loop, at -119.0 ps, as after placement (runs r09, r10 and r12).
- The older power grid, which this database was built with. The current grid has not been routed.
- A gate-level failure in ``+test=core_reset``, on both netlists and from every start, while the RTL passes. It comes after the test's last message, in the part whose 80-cycle core resets measure when the input ready pins return, first with ``scan_mode`` at 0 and then at 1, in which the reset pins drive the resets directly. The ready pins stay at 1 for the 20 cycles checked, where the bench expects 0 from the second cycle of the reset. A scratch copy of the bench with a print at each of these resets, built with Verilator on the synthesized netlist exactly as sign-off builds it (seed 1), showed which::

      DEBUG ready_after_reset starts at cycle 7250, scan_mode 0
      DEBUG ready_after_reset starts at cycle 7409, scan_mode 1
      BENCH FAIL cycle 7412: input ready pins read 1111111 in the core reset, scan_mode 1, rst_n 0, low 3

  The reset with the synchronisers bypassed fails, and the one before it passes. In sign-off's flattened netlist the bypass reads as in the RTL (``rst = scan_mode ? ~rst_n : second_qn``), and the input ready register takes 0 whenever ``rst`` is 1. A second copy printed the nets of that logic at each failure::

      BENCH FAIL cycle 7412: ... dut scan_mode 1 rst_n 0 rst 0 second 1 core_ready 1 d 1 bypass 0

  Here ``bypass`` is the net of ``assign n_so5244 = (n_so2006 & ~n_so3)``, the scan_mode and rst_n ports, which read 1 and 0. The simulation holds it at 0 for the 20 cycles checked, against its own equation, so ``rst`` stays low and the ready register loads ``core_ready``. The failure lies in the simulation, not in the netlist as written, and the pending rows start with 'tool:'. An own four-state Icarus run of the netlist (``make reset-bypass-sim``) stands in for the check. On both netlists of this run the seven ready pins fall after the first clk edge of a core reset, with ``scan_mode`` at 0 and at 1, and come back 19 and 18 cycles after release. With the bypass term tied to 0 in a copy of the netlist (``tests/cases/reset_bypass_broken.sh``) it fails in the reset with ``scan_mode`` at 1, as it should. Sign-off's equivalence proofs compare the netlists only with ``scan_mode`` at 0.

Each miss stands in ``signoff/pending``, and the own checks' misses under keys of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - r08, global route
     - r11, routed
   * - setup WNS at SS
     - -99.7 ps (flow's own figure)
     - -119.0 ps (sign-off)
   * - hold at FF
     - +10.0 ps
     - +5.3 ps
   * - detailed-route violations
     - 41,425 after one pass
     - 7,308 after two
   * - clock skew and latest insertion (clk)
     - 43.1 ps, 335.0 ps (after the tree, placement parasitics)
     - 54.8 ps, 337.3 ps (extracted)
