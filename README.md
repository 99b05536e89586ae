# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus: seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, virtual cut-through for packets of one to five flits, a 64-flit buffer per input that its four VCs share in two `fakeregfile_64x64` macros, a separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters. It is hardened flat on ASAP7 as one level, `quercus_rtr`, for 850 MHz at the aged slow corner. The specification, interface, integration notes and design review are in `doc/`.

<img src="runs/r29_route.png" width="360" alt="routed design, run r29, M5 to M7">

**Status: release 1.0, tag `v1.0` on commit aa7c4e4; not signed off (SIGNOFF OPEN).** Run r27 built commit c7e7f94 with `make signoff` from a clean checkout and an empty build folder, and its detailed routing ended with no violation. Its sign-off read SIGNOFF FAIL for one reason only: the pending row of run r26's two M3 spacing markers, which no longer exist, since sign-off fails a pending row under which nothing fails. The release commit removes that row, commits run r27's FF timing model and has the technology script keep files whose content is unchanged; no flow stage reads any of these. `make signoff` at the release commit, over a copy of run r27's build folder, found every flow stage up to date, rebuilt the views byte for byte as committed and read **SIGNOFF OPEN**, 27 passed (run record r27). Since the release, run r29 built commit 0172eed, which adds useful skew after the tree, the same way from an empty build folder: sign-off read setup at -32.9 ps against the release's -49.5 ps, and failed beside the open items only on the timing views, which are still the release's and change with any new layout (run record r29). The flow at the head of the branch has since gained clock gate columns, a transition repair after global routing's hold repair and capture register swaps in the routed ECO stage, judged together on the release's placement (run record r30: -31.8 ps, 45 pins over the transition limit and 26.67 um of clock wiring below M5 by the flow's and own checks, not signed off) and not yet in a whole build. What remains open is on `signoff/pending`: setup on the allocation loop, transitions, and the clock nets below M5 (own check). `runs/signoff.csv` holds the figures of run r29's sign-off.

## Targets against run r29

| target | specification | measured (run r29, sign-off unless named) |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | WNS -32.9 ps, 29 of 32,532 endpoints, 0.457 ns in all, on the allocation loop; not met |
| hold at FF and aged SS | met | met in both modes at every corner, worst +4.3 ps at FF |
| transition | 100 ps | 114 pins over at SS, 51 at TT, 37 at FF, worst 212.3 ps at SS; not met |
| head latency at zero load | at most 7 cycles | 5 cycles |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 |
| uniform random traffic, every output | at least 0.6 flit per cycle | lowest output 0.733, mean 0.789 |
| SLVT share | at most 32% | 13.0% of 133,360 logic cells (own layout check) |
| outline | fixed at RTL freeze | die 216.594 x 167.13 um (36,199 um2) |
| clock skew, insertion delay | 80 ps, 350 ps | clk 65.2 ps and 330.4 ps over 14,991 register and SRAM clock pins, pclk 15.9 ps and 243.5 ps, at SS on the extracted wires (own clock check) |
| clock transition | 50 ps | worst 43.3 ps at TT |
| clock trunk below M5 | none beyond pin access | 79.98 um on M2 to M4 on 61 of 487 nets (own clock-layer check); not met |
| static IR drop | 2.5% per rail | VDD 1.56%, VSS 1.65% |
| power on the uniform workload | | 153.4 mW at TT, 850 MHz |
| routing rules | none broken | none (detailed routing ended with 0 violations after eight passes) |
| cells | about 50,000 planned | 113,720 after synthesis (sign-off's count); over the plan |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN |

## Signed off and open

Run r29's sign-off at commit 0172eed passed the same checks as the release's below, except the rebuilt views, whose committed timing models are the release's and differ in the clock pin's load and arrivals after the useful skew (run record r29).

Passed in the release's sign-off (run r27, commit aa7c4e4): lock, rebuilt views, design, bench, coverage (99.8% of lines, 99.6% of branches), mutants (29 of 30 and 19 of 20), size, equivalence, RTL, structure, crossings, placement, macros, grid, DRC, LVS, parasitics, IR, corners, power, clocks, exceptions, constraints, SDC, goals, the gate-level simulation of both netlists (24 of 24), and routing (0 rule violations, 0 opens, 0 shorts).

Own checks of the release (`make own-checks`, the same in run r29): layout (SLVT 12.8%, utilisation 59.1%, outline, keep-out, pin sides, macros), clock insertion and skew, the scan shift of all sixteen chains (15,246 flip-flops), the four-state simulation and the routed ECO stage's wire check against its bad input pass. The clock-layer check fails (below), and so 13 of the 14 bad-input cases fail their check as they should while `clock_trunk_low` cannot be judged.

Open, each in `signoff/pending` with its figure and run:

- Setup on the allocation loop, -32.9 ps (run r29). The worst path starts at an output port's room register at the die's edge, crosses the die into the allocator through a chain of buffers and gates, and its capture clock arrives 29 ps before its launch clock (65 ps in run r27). Useful skew after the tree moves the capture registers whose own paths have room to later clock branches, within the tree's latest clock (46 registers on 18 chains), and the routed ECO stage swaps thresholds on the failing paths (-76.7 to -32.9 ps on the extracted wires). The stage now also swaps the capture registers to SLVT where hold allows, which gained 3.0 ps on run r27's routed database (run record r30) and is not yet in a whole build. Left to try: a second cycle between grant and crossbar (head latency 6 of the 7 allowed).
- Transition: 114 pins at SS (run r29). The routed ECO stage swaps drivers to SLVT where hold allows (333 to 114); what is left are SLVT drivers of long wires and drivers behind which hold is short. A transition repair after global routing's hold repair, now in the flow, left 152 pins on the extracted wires of run r30 and 45 after the swaps, at the same setup; its hold at FF, 0.8 ps by the flow's timing, must still be read at sign-off (run record r30).
- Clock trunk below M5: 79.98 um on 61 nets (run r29). Tried: the guide lift after global routing (run r26), the router's layer range, where it finds no path to some pins (run record r28), and the buffer managers' clock gates in columns beside their leaf buffer, which took run r30's trial database to 26.67 um on 29 nets with none left on nets to clock gates (run record r30). What is left lies on trunk and gated-clock nets whose loads stand 1 to 3 um apart and which the router joins on M3 and M4. The bad-input case of this check cannot be judged while the check fails.
- The design is larger than planned (113,720 cells against about 50,000), mostly the buffer managers' per-slot arrays.
- Two mutants survive the bench, neither visible at the pins (run record r22).
- `.ci/run` took 29.4 minutes on commit 1eb55fc from a fresh clone with an empty HOME (6 of 6 passed; 29.6 on commit 235f208) against the 20 aimed for; 26 of them are synthesis and placement of the design, which no change has cut without changing the netlist or the placement that sign-off judges (run record r26).

Details are in the run records (`runs/`), the design review and the specification.

## Using it

You need the tools of this machine: the `signoff` command, which is the project's sign-off and which nothing in this repository replaces; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys; Verilator 5; Icarus Verilog; KLayout; and, for `make model` only, the Debian package `rumur`. Link `build/` to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. A whole build takes about 2 h 20 min of flow to the routed database, 20 min of routed ECO stage, finishing and views, and about 70 min of sign-off and own checks on this machine (runs r26 and r27).

| command | what it does |
|---|---|
| `make` or `make signoff` | synthesis, floorplan, placement, clock tree, routing, the routed ECO stage and GDS into `build/flow`, then the hand-off views, the whole `signoff run signoff/quercus_rtr.toml --record` and every own check; fails if either fails |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, and the four-state simulation |
| `make views` | the hand-off views of the final database into `build/views`: filled GDS, netlists with and without supply pins, SPEF of each corner, the SDC of each mode, the abstract, the SS and FF timing models and the clock-layer report, then `make check-abstract` |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases |
| `make place`, `cts`, `route`, `eco`, `finish` | the flow one stage at a time |

`.ci/run` installs what it needs and calls `make ci`. The views take about 8 minutes on a routed database (run r26); `make check-abstract` holds the abstract to the final DEF. Chip integration reads `doc/integration.rst`.

Run records and the run table are in `runs/`, the misses in `signoff/pending`, and the figures of the last recorded sign-off run in `runs/signoff.csv`.
