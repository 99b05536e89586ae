# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus. It has seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, forwards packets of one to five flits by virtual cut-through, and keeps each input's flits in a 64-flit buffer that its four VCs share, in two `fakeregfile_64x64` macros per input. A separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters complete it. It is hardened flat on ASAP7, as one level named `quercus_rtr`, for 850 MHz at the aged slow corner.

<img src="runs/r05_place.png" width="360" alt="placed design, run r05">

**Status: not signed off.** The design is placed, and setup after placement is not yet met; a trial clock tree has been built on an earlier netlist. The layout figures below come from run r05 of `runs/` (RTL of commit b76a19d, flow of commit 57dd89c), and the function figures from the CI run on commit 57dd89c (`make ci`: 6 passed, 0 failed; mutants 90% of all and 90% of control mutants killed, coverage 99.5% of lines and 99.2% of branches, 15.9 s of simulation for the twelve runs).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | WNS -159.6 ps, TNS -4.82 ns after placement, before any setup repair; not met (target about -60 ps at this stage) | r05 |
| hold at FF and aged SS | met | -14.5 ps at FF with ideal clocks, before hold repair | r05 |
| head latency at zero load | at most 7 cycles | 5 cycles | bench, `+test=zero_load` |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | bench, `+test=permutation` |
| uniform random traffic, mean per output | at least 0.6 flit per cycle | 0.789 (0.784 with the second seed) | bench, `+test=uniform` |
| instances | about 50,000 planned | 122,508 after placement, 112,278 after synthesis; over the plan | r05 |
| SLVT share | at most 32% | 10.3% | r05 |
| outline | 1.3:1 at 48% utilization | 216.6 x 167.1 um die (1.30:1), 48.1% at the floorplan, 54.9% after placement; provisional until RTL freeze | r05 |
| SRAM read to output register | one cycle | +346.1 ps slack | r05 |
| clock skew, insertion delay | 80 ps, 350 ps | 61 ps and 400 ps (latest late arrival) on the best trial tree, built on run r03's netlist; insertion not yet met | r06 `cts3` |
| static IR drop | 2.5% per rail | 3.58% VDD, 3.75% VSS at default activity on the trial tree, not met | r06 `cts3` |
| clock trunk below M5 | none beyond pin access | not yet routed | |
| sign-off at SS aged and FF | SIGNOFF PASS | lock, design, bench, coverage and mutants pass, and the early checks on the placed database; the rest needs a routed design | |

## Using it

You need the tools of this machine: the `signoff` command (the project's sign-off; nothing in this repository replaces it), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, and, for `make model` only, the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, and the four-state simulation |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow` |
| `make place-report` | timing, utilization around each input port and the SRAM read paths of the placed design, and its picture |
| `make check-placed` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | the clock tree, routing and the GDS (in progress) |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases, on the latest stage built |
| `make model` | the two Murphi models (link credits and the buffer manager), outside CI |

`.ci/run` installs what it needs and calls `make ci`, which took 54 minutes from an empty build folder on commit 57dd89c, most of it in synthesis and global placement, against an aim of 20. `build/` is a link to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates.

## What is where

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `model/murphi/` | the Murphi models of the link protocol and the buffer manager |
| `constraints/`, `scripts/tech/` | the SDC of each mode and the technology script that writes the derates, transition limits and clock layer rule from the kit at build time |
| `flow/` | the flow's settings and hooks: floorplan, pins, macros, keep-out, power grid, scan insertion and stitching, clock tree, reports |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/check/`, `tests/` | the project's own checks, unit tests, the scan-shift and four-state simulations, and their bad inputs |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and records |

## Closed and open

Closed: the specification, interface, integration notes and design review (rows R1 to R22); the Murphi models; the RTL at full size with the link ready pins, the per-packet room hold, short-packet filler and the `COMMIT` register; the testbench of twelve runs with mutants and coverage; the constraints and technology script; the flow through placement at the specification's clock.

Open:

- Setup after placement misses the target of about -60 ps: WNS -159.6 ps, TNS -4.82 ns (run r05). Every failing endpoint closes the one-cycle allocation loop, and the loop's read and send registers are placed next to the ports they serve, so the loop's wire crosses the die twice. Holding the allocator's registers in a placement region made global placement diverge (run r07).
- The design is larger than planned: 112,278 cells after synthesis against about 50,000 planned (the locked limits allow 1.5 times their setting of 100,000). The per-slot arrays of the buffer managers hold most of it (run r01).
- The clock tree, routing, GDS and the whole sign-off run are not finished. Trial trees on the netlist of run r03 (run r06) reached a skew of 61 ps but a latest arrival of 400 ps against the 350 ps limit, without the trunk that the specification plans. After the tree's repair that netlist met setup (-2.5 ps) and hold (+3.3 ps) with placement parasitics, and variant `cts2` routed globally with no overflow and +0.2 ps of setup slack; its detailed routing was stopped after two passes with 8,781 violations left, mostly M2 end-of-line (run r06). A static drop analysis of `cts3` with the tool's default activity read 3.58% on VDD and 3.75% on VSS, over the 2.5% limit. Hold repair adds about 9,400 delay cells.
- RTL freeze is not declared, so the outline stays provisional.
- The clock-layer report has not been run, and static IR drop has been run only with the tool's default activity (run r06).
- Coverage misses only the saturation of the 16-bit error counters (65,535 events, too long for the bench) and of the pending-credit counts, which one flit per cycle cannot reach.
- Six mutants survive (`signoff run --only mutants` still passes its bar). The testbench's author found each unreachable from the pins: a class-1 packet that routing never produces, the ejection output's class 1, a link written to a slot freed in the next cycle, a stuck filler flag that changes nothing, and the favoured class after an idle cycle, which the interface leaves free.
- With a node coordinate at or beyond the ring size, which the registers accept as written, the reference model and the RTL route differently. The interface does not define routing for that case, and the bench avoids it.
- The Murphi model of the link protocol does not yet include the room hold or the ready pins. The buffer manager's model includes the early end of a packet but not the credit return or the filler data.
