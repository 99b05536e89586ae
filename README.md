# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus: seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, virtual cut-through for packets of one to five flits, a 64-flit buffer per input that its four VCs share in two `fakeregfile_64x64` macros, a separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters. It is hardened flat on ASAP7 as one level, `quercus_rtr`, for 850 MHz at the aged slow corner. The specification, interface, integration notes and design review are in `doc/`.

<img src="runs/r31_route.png" width="360" alt="routed design, run r31, M5 to M7">

**Status: release 1.0, tag `v1.0` on commit aa7c4e4; not signed off (SIGNOFF OPEN).** Run r31 built commit cfb0343 with `make signoff` from a fresh clone and an empty build folder. Against the release it changes the RTL of the two clock-crossing handshakes, so that no reset of either domain changes the data behind a handshake while the other side can see it (design review row R24), and it brings the flow changes of runs r29 and r30 into one whole build: useful skew after the tree, clock gate columns, a transition repair after global routing's hold repair and capture register swaps in the routed ECO stage. Its detailed routing ended with no violation. Sign-off read SIGNOFF FAIL on two checks: size, which the locked limit of 50,000 planned cells now fails (since put on the pending list), and the rebuilt timing models, which were run r29's. Commit 9e09b25 takes run r31's models, and `make signoff` at that commit over a copy of run r31's build folder (run r32) found every flow stage up to date, rebuilt the views as committed and read **SIGNOFF OPEN**, 26 passed, with size, setup and transitions open (run record r31). What remains open is on `signoff/pending`: size, setup on the allocation loop, data transitions, clock transitions and clock skew (own checks), and the clock nets below M5 (own check). `runs/signoff.csv` holds the figures of run r32's sign-off.

## Targets against run r31

| target | specification | measured (run r31, sign-off unless named) |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | WNS -24.0 ps, 27 of 32,536 endpoints, 0.256 ns in all, on the allocation loop; not met |
| hold at FF and aged SS | met | met in both modes at every corner, worst +0.06 ps at FF |
| transition | 100 ps | 192 pins over at SS, 89 at TT, 56 at FF, worst 233.3 ps at SS; not met |
| head latency at zero load | at most 7 cycles | 5 cycles |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 |
| uniform random traffic, every output | at least 0.6 flit per cycle | lowest output 0.733, mean 0.789 |
| SLVT share | at most 32% | 11.9% of 133,333 logic cells (own layout check) |
| outline | fixed at RTL freeze | die 216.594 x 167.13 um (36,199 um2) |
| clock skew, insertion delay | 80 ps, 350 ps | clk 97.5 ps and 341.6 ps over 15,280 register and SRAM clock pins, pclk 23.2 ps and 208.5 ps, at SS on the extracted wires (own clock check); skew not met |
| clock transition | 50 ps | register and SRAM clock pins 42.8 ps at TT (sign-off); every pin of the clock nets (`make clock-slew`): worst 80.6 ps at SS, 80.6 ps at TT and 85.9 ps at FF, 59, 44 and 47 pins over, the same in both modes; not met |
| clock trunk below M5 | none beyond pin access | 25.40 um on M2 to M4 on 28 of 507 nets (own clock-layer check); not met |
| static IR drop | 2.5% per rail | VDD 1.91%, VSS 1.56% |
| power on the uniform workload | | 154.1 mW at TT, 850 MHz |
| routing rules | none broken | none (detailed routing ended with 0 violations after nine passes) |
| cells | about 50,000 planned | 113,693 after synthesis, about 102,000 without buffers and ties (sign-off's counts, 75,000 allowed); not met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (run r32 at commit 9e09b25) |

## Signed off and open

Passed in run r31's sign-off at commit cfb0343: lock, design, bench, coverage (99.8% of lines, 99.6% of branches), mutants (29 of 30 and 19 of 20), equivalence, RTL, structure, crossings, placement, macros, grid, DRC, LVS, parasitics, IR, corners, power, clocks, exceptions, constraints, SDC, goals, the gate-level simulation of both netlists (24 of 24), and routing (0 rule violations, 0 opens, 0 shorts). Size failed (below), and so did the rebuilt timing models, which commit 9e09b25 replaces with run r31's.

Own checks of run r31 (`make own-checks`): layout (SLVT 11.9%, utilisation 59.2%, outline, keep-out, pin sides, macros), the scan shift of all sixteen chains (15,248 flip-flops), the four-state simulation and the routed ECO stage's wire check against its bad input pass. The clock check fails on `clk` skew and the clock-layer check fails (below), and 13 of the 14 bad-input cases fail their check as they should while `clock_trunk_low` cannot be judged.

Open, each in `signoff/pending` with its figure and run:

- Setup on the allocation loop, -24.0 ps (run r31). The worst path starts at an output port's room register at the die's edge, crosses the die into the allocator, and its capture clock arrives 49.6 ps before its launch clock. Useful skew after the tree moves capture registers whose own paths have room to later clock branches (93 registers on 22 chains), and the routed ECO stage swaps thresholds on the failing paths and the capture registers where hold allows (-71.4 to -24.0 ps on the extracted wires); the worst path's capture register stayed LVT for hold. Left to try: a second cycle between grant and crossbar (head latency 6 of the 7 allowed).
- Transition: 192 pins at SS (run r31). The transition repair after global routing's hold repair and the routed ECO stage's SLVT swaps (368 to 192 on the extracted wires) leave SLVT drivers of long wires and drivers behind which hold is short.
- Clock transition: every pin of the clock nets, as `make clock-slew` reads it from the views' parasitics, is over 50 ps on 59 pins at SS, 44 at TT and 47 at FF in both modes (worst 80.6, 80.6 and 85.9 ps), first at the inputs of the leaf buffers of the output data registers' gated trees, where one BUFx24 drives sixteen BUFx24 leaves. Sign-off's electrical check does not report these pins, although its SDC sets the clock-path limit (a `tool:` row), and its clocks check reads the register and SRAM clock pins at TT only (42.8 ps). Not repaired in this layout.
- Clock skew: 97.5 ps against 80 ps (own clock check, run r31), set by 17 early pins, the flip-flops of one error counter behind its clock gate and one buffer manager register. Not repaired in this layout.
- Clock trunk below M5: 25.40 um on 28 nets (run r31). Tried: the guide lift after global routing (run r26), the router's layer range (run record r28) and the clock gates in columns beside their leaf buffer (runs r30 and r31). What is left lies on trunk and gated-clock nets whose loads stand 1 to 3 um apart and which the router joins on M3 and M4. The bad-input case of this check cannot be judged while the check fails.
- Size: the design has 113,693 cells against about 50,000 planned, mostly the buffer managers' per-slot arrays (run record r01), and sign-off's size check allows 1.5 times the plan.
- Two mutants survive the bench, neither visible at the pins (run record r22).
- `.ci/run` took 29.1 minutes on commit b1cefde from a fresh clone with an empty HOME (7 of 7 passed, `make apb-regs-unit` among them) against the 20 aimed for; most of it is synthesis and placement of the design, which no change has cut without changing the netlist or the placement that sign-off judges (run record r26).

Details are in the run records (`runs/`), the design review and the specification.

## Using it

You need the tools of this machine: the `signoff` command, which is the project's sign-off and which nothing in this repository replaces; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys; Verilator 5; Icarus Verilog; KLayout; and, for `make model` only, the Debian package `rumur`. Link `build/` to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. A whole build takes about 2 h 15 min of flow to the routed database, 15 min of routed ECO stage and finishing, 15 min of views, and about 75 min of sign-off, own checks and clock transition reports on this machine (run r31, 3 h 57 min in all).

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
