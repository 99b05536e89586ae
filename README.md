# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus: seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, virtual cut-through for packets of one to five flits, a 64-flit buffer per input that its four VCs share in two `fakeregfile_64x64` macros, a separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters. It is hardened flat on ASAP7 as one level, `quercus_rtr`, for 850 MHz at the aged slow corner. The specification, interface, integration notes and design review are in `doc/`.

<img src="runs/r22_route.png" width="360" alt="routed design, run r22, M5 to M7">

**Status: not signed off, and release 1.0 not yet marked.** The last whole sign-off ran on run r22 (RTL of commit a20d368, flow of commit 949324b): SIGNOFF FAIL, with 23 checks passed and the misses below, each in `signoff/pending`; `runs/signoff.csv` holds its figures. Run r25 builds commit aab62af, the current design and flow, with `make signoff` from an empty build folder; it routed (3 router violations) and its routed ECO stage took the extracted setup slack from -82.2 to -49.5 ps and the transition misses from 318 to 120, and then stopped on its own check, because the threshold swap put a `BUFx4` in place of a hold buffer `HB4xp67` (run record r25). Release 1.0 waits for a `make signoff` run that ends.

## Targets against run r25

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | sign-off: WNS -84.3 ps, 168 of 32,532 endpoints, 3.77 ns, on the allocation loop; not met | r22 |
| the same, flow figures of the current flow | | placement -26.3 ps, clock tree -35.7 ps, global route -53.8 ps; the routed ECO stage took r22's routed database from -84.3 to -42.4 ps (run r24) | r25 |
| hold at FF and aged SS | met | sign-off: met in both modes at every corner, worst +2.2 ps at FF | r22 |
| transition | 100 ps | sign-off: 352 pins over at SS, 55 at TT, 18 at FF; not met | r22 |
| head latency at zero load | at most 7 cycles | 5 cycles | r22 |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | r22 |
| uniform random traffic, every output | at least 0.6 flit per cycle | mean 0.789 | r22 |
| SLVT share | at most 32% | 13.0% of logic cells | r22 |
| outline | fixed at RTL freeze | die 216.594 x 167.13 um (36,199 um2) | r22, r25 |
| clock skew, insertion delay | 80 ps, 350 ps | routed, extracted: clk 73.8 ps and 338.2 ps, pclk 50.6 ps and 261.7 ps; after the tree of r25, clk 56.9 ps and 305.8 ps | r22, r25 |
| clock transition | 50 ps | worst 36.4 ps at TT | r22 |
| clock trunk below M5 | none beyond pin access | 93.96 um on M2 to M4 on 60 of 462 nets; not met | r22 |
| static IR drop | 2.5% per rail | VDD 2.01%, VSS 1.55% | r22 |
| power on the uniform workload | | 153.7 mW at TT, 850 MHz | r22 |
| cells | about 50,000 planned | 113,517 after synthesis; over the plan | r22 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | r22 |

## Signed off and open

Passed in run r22's sign-off: lock, design, bench, coverage (99.6% of lines, 99.3% of branches), mutants, size, equivalence, RTL, structure, crossings, placement, macros, grid, DRC, LVS, IR, corners, parasitics, power, constraints, exceptions, SDC and goals; the own checks of layout, clock insertion and skew, scan shift of all sixteen chains and the four-state reset simulation.

Open, each in `signoff/pending` with its figure and run:

- Setup on the allocation loop (run r22: -84.3 ps). The current flow repairs hold at each corner's own clock derate, which more than halved the hold buffers after the tree (6,812 to 3,082), and swaps thresholds on the routed database against its extracted wires (r22's database: -84.3 to -42.4 ps, run r24). The loss splits into a loop of 26 to 31 stages and clock skew between launch and capture (73 ps on the worst path, run r24). Left to try: a second cycle between grant and crossbar (head latency 6 of the 7 allowed).
- Transition (run r22: 352 pins at SS). The routed ECO stage swaps drivers over the limit to SLVT where hold allows: 352 to 92 pins on r22's database (run r24).
- Clock trunk below M5 (run r22: 93.96 um on 60 nets): global routing's guides are on M5 and M6, and the detailed router takes the short legs to the clock gates on M2 and M3; the trunk's bad-input case cannot be judged while its check fails.
- Gate-level simulation: Verilator 5.046, as sign-off builds the bench, evaluates a continuous assignment whose inputs only class methods write once, at time 0; the bench therefore drives `rst_n`, `presetn` and `scan_mode` through copies that its module makes, and `make gatesim-class-writes` keeps the reduced case, which fails in Verilator and passes in Icarus. With the copies, `+test=core_reset` passed on both netlists of run r22; `+test=limits` fails on them, because they predate the registers' refusal of NODE and SIZE writes outside the ring (commit bc3bf01), so a netlist of the current RTL is still to be simulated.
- `make signoff` has not yet run to its end from an empty build folder: run r25 stopped in the routed ECO stage, whose threshold swap must keep each cell's own name (run record r25).
- The design is larger than planned (113,517 cells against about 50,000), mostly the buffer managers' per-slot arrays.
- Two mutants survive the bench, neither visible at the pins (run record r22).
- `.ci/run` took 31 to 99 minutes on earlier commits against the 20 aimed for; the current lanes are not yet timed.

Details are in the run records (`runs/`), the design review and the specification.

## Using it

You need the tools of this machine: the `signoff` command, which is the project's sign-off and which nothing in this repository replaces; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys; Verilator 5; Icarus Verilog; KLayout; and, for `make model` only, the Debian package `rumur`. Link `build/` to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates.

| command | what it does |
|---|---|
| `make` or `make signoff` | synthesis, floorplan, placement, clock tree, routing, the routed ECO stage and GDS into `build/flow`, then the hand-off views, the whole `signoff run signoff/quercus_rtr.toml --record` and every own check; fails if either fails |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, and the four-state simulation |
| `make views` | the hand-off views of the final database into `build/views`: filled GDS, netlists with and without supply pins, SPEF of each corner, the SDC of each mode, the abstract, the SS and FF timing models and the clock-layer report, then `make check-abstract` |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases |
| `make place`, `cts`, `route`, `eco`, `finish` | the flow one stage at a time |

`.ci/run` installs what it needs and calls `make ci`. The views take about 8.5 minutes on a routed database (run r22); `make check-abstract` holds the abstract to the final DEF. Chip integration reads `doc/integration.rst`.

Run records and the run table are in `runs/`, the misses in `signoff/pending`, and the figures of the last recorded sign-off run in `runs/signoff.csv`.
