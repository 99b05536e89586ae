# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus: seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, virtual cut-through for packets of one to five flits, a 64-flit buffer per input that its four VCs share in two `fakeregfile_64x64` macros, a separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters. It is hardened flat on ASAP7 as one level, `quercus_rtr`, for 850 MHz at the aged slow corner. The specification, interface, integration notes and design review are in `doc/`.

<img src="runs/r31_route.png" width="360" alt="routed design, run r31, M5 to M7">

**Status: release 1.0, tag `v1.0` on commit aa7c4e4; not signed off (SIGNOFF FAIL on hold).** Run r33 built commit 2280724 with `make signoff` from a fresh clone and an empty build folder, with the `copy_busy` mend, a leaf balance in the clock tree stage and in the routed ECO stage, and hold mending by slower thresholds in the routed ECO stage; the ECO stage was changed during the run (commits 07dbc08, 48f9f35 and a339813) and `make signoff` went on at commit 0610770, which holds the run's timing models (run record r33). Sign-off read **SIGNOFF FAIL**, 26 passed, on hold at FF (-3.9 ps at 11 input-port endpoints), with size, setup and transitions open. Against run r31 it lowers clock skew (83.3 against 97.5 ps), transitions (158/51/34 against 192/89/56 pins) and the clock wiring below M5, and it loses setup (-27.6 against -24.0 ps), hold (-3.9 against +0.06 ps) and clock pin transition (89.0 against 80.6 ps). Run r31 (commit cfb0343) remains the better routed database for timing. What remains open is on `signoff/pending`. `runs/signoff.csv` holds the figures of run r33's sign-off. Run r34 built the design from an empty build folder to the routed database and then ran the new routed repair stage (`flow/scripts/route_repair.tcl` and `route_repair_route.tcl`: transition repair, setup repair by sizing, the early leaves and hold repair, routed by ECO with the other wires kept); its detailed routing stopped twice on pins without access points (DRT-1231), so run r34 has no sign-off and nothing in this README is measured on it unless named. Routed by hand to the end and read with the flow's own timing, the repair gave clock skew 76.4 ps, 96 pins over the transition limit at SS and hold +3.4 ps at FF, but setup -72.1 ps, since a long net whose driver it had made stronger was routed again with twice its resistance (run record r34).

## Targets against run r33

| target | specification | measured (run r33, sign-off unless named) |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | WNS -27.6 ps, 26 of 32,536 endpoints, 0.250 ns in all, on the allocation loop; not met |
| hold at FF and aged SS | met | -3.9 ps at FF in both modes, 11 endpoints from the Z+ receive data ports; met at SS; not met |
| transition | 100 ps | 158 pins over at SS, 51 at TT, 34 at FF, worst 192.9 ps at SS; not met |
| head latency at zero load | at most 7 cycles | 5 cycles |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 |
| uniform random traffic, every output | at least 0.6 flit per cycle | lowest output 0.733, mean 0.789 |
| SLVT share | at most 32% | 12.5% of 132,222 logic cells (own layout check) |
| outline | fixed at RTL freeze | die 216.594 x 167.13 um (36,199 um2) |
| clock skew, insertion delay | 80 ps, 350 ps | clk 83.3 ps and 349.5 ps over 14,993 register and SRAM clock pins, pclk 28.7 ps and 232.8 ps, at SS on the extracted wires (own clock check); skew not met |
| clock transition | 50 ps | every pin of the clock nets (`make clock-slew`): worst 89.0 ps at SS, 89.0 ps at TT and 92.8 ps at FF, 58, 23 and 27 pins over, the same in both modes; not met |
| clock trunk below M5 | none beyond pin access | 17.10 um on M2 to M4 on 22 nets (own clock-layer check); not met |
| static IR drop | 2.5% per rail | VDD 1.59%, VSS 1.55% |
| power on the uniform workload | | 153.2 mW at TT, 850 MHz |
| routing rules | none broken | none (detailed routing ended with 0 violations after nine passes) |
| cells | about 50,000 planned | 113,407 after synthesis, about 101,800 without buffers and ties (sign-off's counts, 75,000 allowed); not met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on hold (run r33 at commit 0610770) |

## Signed off and open

Passed in run r33's sign-off at commit 0610770: lock, rebuilt, design, bench, coverage, mutants (two survivors), equivalence, RTL, structure, crossings (13 of 13), placement, macros, grid, DRC, LVS, parasitics, IR, corners, power, clocks, exceptions, constraints, SDC, goals, the gate-level simulation of both netlists (24 of 24), and routing. Slack failed on hold at FF, and size and electrical are open (below).

Own checks of run r33 (`make own-checks`): layout (SLVT 12.5%), the scan shift of all sixteen chains, the four-state simulation and the routed ECO stage's wire check against its bad input pass. The clock check fails on `clk` skew (83.3 ps) and the clock-layer check fails (17.10 um), and 13 of the 14 bad-input cases fail their check as they should while `clock_trunk_low` cannot be judged.

Open, each in `signoff/pending` with its figure and run:

- Setup on the allocation loop, -27.6 ps (run r33; run r31 -24.0 ps). The routed threshold swaps took it from -76.6 to -18.2 ps on the extracted wires, and the routed leaf balance then cost 9.4 ps. The routed leaf balance now undoes its swaps on the clock paths of the worst path while setup falls more than 3 ps (`flow/scripts/clock_guard.tcl`; -18.4 ps at that point in run r34), and the routed repair stage's sizing read 0.0 ps before its routing in run r34 but -72.1 ps once its changed nets were routed (flow's figures, no sign-off; a 77 um net routed again with twice its resistance). Left to try: a second cycle between grant and crossbar (head latency 6 of the 7 allowed).
- Hold at FF: -3.9 ps at 11 endpoints fed by the Z+ receive data ports (run r33; run r31 +0.06 ps). The routed hold mending by slower thresholds acts on register paths with setup room and read -0.4 ps at its end against the flow's constraints. The routed repair stage repairs hold at the fast corner to 6 ps with buffers, which input ports' paths also get (53 buffers, +6.0 ps before its routing and +3.4 ps after it in run r34, on the flow's figures; not signed off).
- Transition: 158 pins at SS, 51 at TT and 34 at FF (run r33; run r29 114 / 51 / 37). The routed SLVT swaps leave SLVT drivers of long wires and drivers behind which hold is short. A transition repair with a second detailed routing of every net (`flow/scripts/route_resize.tcl` and `route_reroute.tcl`, in the flow of commit 48f9f35 only) made setup and transitions worse and is not in the flow. The routed repair stage repairs transitions and reroutes only the changed nets; before its routing it read 66 pins at SS in run r34, with its new nets timed without wires, and 96 after it (flow's figures), and it has not been signed off.
- Clock transition: 58 clock pins over 50 ps at SS, 23 at TT and 27 at FF (worst 89.0, 89.0 and 92.8 ps, `make clock-slew`, run r33), at leaf buffer, SRAM clock buffer and trunk repeater inputs. Sign-off's electrical check does not report these pins (a `tool:` row). Not repaired.
- Clock skew: 83.3 ps against 80 ps (own clock check, run r33; run r31 97.5 ps). The leaf balance (`flow/scripts/clock_balance.tcl`) slows the drivers of early leaf nets in the tree stage and, by threshold swaps where hold and setup allow, in the routed ECO stage; 15 of 53 early leaf nets were left where a swap would have cost a scan-in pin's hold. In run r34 the routed balance's floor lies 77 ps below the latest sink, and the routed repair stage put a buffer ahead of the gate `u_input_xm.u_buffer_manager.g_next[6].slot_clk` (266.2 to 302.6 ps) and a BUFx8 on `clknet_1_0__leaf_clk_trunk_tap_5_net` (273.2 ps), against a latest sink at 349.5 ps; after its routing the flow's timing read 76.4 ps (273.3 to 349.7 ps), and the own clock check has not been run on it.
- Clock trunk below M5: 17.10 um on 22 nets (run r33; run r31 25.40 um). Tried: the guide lift after global routing (run r26), the router's layer range (run record r28) and the clock gates in columns beside their leaf buffer (runs r30 and r31). What is left lies on trunk and gated-clock nets whose loads stand 1 to 3 um apart and which the router joins on M3 and M4. The bad-input case of this check cannot be judged while the check fails.
- The routed repair stage's detailed routing stops where the router finds no access point on a pin of a net that the stage did not change (DRT-1231): on `u_input_xm.u_buffer_manager.g_next[38].pointer[5]$_SDFF_PP1_/SE` and then on `u_input_zm.u_buffer_manager.g_link[33].entry[4]$_DFF_P_/SI` in run r34. The Makefile takes that net's wires off and routes again, up to three times; a try takes 12 to 25 minutes. Its stop on routing violations left has not been seen to fail on a bad input.
- Size: the design has 113,693 cells against about 50,000 planned, mostly the buffer managers' per-slot arrays (run record r01), and sign-off's size check allows 1.5 times the plan.
- Two mutants survive the bench, neither visible at the pins (run record r22).
- `.ci/run` took 29.1 minutes on commit b1cefde from a fresh clone with an empty HOME (7 of 7 passed, `make apb-regs-unit` among them) against the 20 aimed for; most of it is synthesis and placement of the design, which no change has cut without changing the netlist or the placement that sign-off judges (run record r26).

Details are in the run records (`runs/`), the design review and the specification.

## Using it

You need the tools of this machine: the `signoff` command, which is the project's sign-off and which nothing in this repository replaces; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys; Verilator 5; Icarus Verilog; KLayout; and, for `make model` only, the Debian package `rumur`. Link `build/` to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. A whole build takes about 3 h of flow to the routed database (run r34, detailed routing 1 h 25 min), about 1 h of routed ECO stage with the repair stage's routing, which needs about 41 GB of memory and nothing else beside it (run r34), 15 min of views, and about 75 min of sign-off, own checks and clock transition reports on this machine (run r31).

| command | what it does |
|---|---|
| `make` or `make signoff` | synthesis, floorplan, placement, clock tree, routing, the routed ECO stage and GDS into `build/flow`, then the hand-off views, the whole `signoff run signoff/quercus_rtr.toml --record`, every own check and `make clock-slew`; fails if any of them fails |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, the four-state simulation and `make apb-regs-unit` |
| `make views` | the hand-off views of the final database into `build/views`: filled GDS, netlists with and without supply pins, SPEF of each corner, the SDC of each mode, the abstract, the SS and FF timing models and the clock-layer report, then `make check-abstract` |
| `make apb-regs-unit` | the APB register unit test at two, three and four VCs, with its check that no data behind a clock-crossing handshake changes while the other side can see the handshake, then the same test on its bad input, which must fail |
| `make clock-slew` | the worst transition on any pin of the clock nets in each mode at SS, TT and FF from the views' parasitics, with every pin over 50 ps, into `build/views`; fails on any such pin (also run by `make signoff`) |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases |
| `make place`, `cts`, `route`, `eco`, `finish` | the flow one stage at a time |

`.ci/run` installs what it needs and calls `make ci`. The views take about 8 minutes on a routed database (run r26); `make check-abstract` holds the abstract to the final DEF. Chip integration reads `doc/integration.rst`.

Run records and the run table are in `runs/`, the misses in `signoff/pending`, and the figures of the last recorded sign-off run in `runs/signoff.csv`.
