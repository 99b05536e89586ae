# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus. It has seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, forwards packets of one to five flits by virtual cut-through, and keeps each input's flits in a 64-flit buffer that its four VCs share, in two `fakeregfile_64x64` macros per input. A separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters complete it. It is hardened flat on ASAP7, as one level named `quercus_rtr`, for 850 MHz at the aged slow corner.

<img src="runs/r08_place.png" width="360" alt="placed design, run r08">

**Status: not signed off.** The design is placed, has a clock tree with the planned trunk and is routed globally; detailed routing, the GDS and the whole sign-off run are not finished. The layout figures below come from run r08 of `runs/` (RTL of commit b76a19d, placed with the flow of commit a121483, clock tree with that of commit e51110f) unless a row names another run, and the function figures from the CI run on commit 57dd89c (`make ci`: 6 passed, 0 failed; mutants 90% of all and 90% of control mutants killed, coverage 99.5% of lines and 99.2% of branches, 15.9 s of simulation for the twelve runs).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | WNS -112.2 ps, TNS -4.41 ns after placement with the committed flow (target about -60 ps at this stage, not met); -1.7 ps, TNS -0.004 ns after the clock tree of r08 and its repair, placement parasitics | r10, r08 |
| hold at FF and aged SS | met | +9.0 ps at FF after the clock tree and its repair, placement parasitics | r08 |
| head latency at zero load | at most 7 cycles | 5 cycles | bench, `+test=zero_load` |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | bench, `+test=permutation` |
| uniform random traffic, mean per output | at least 0.6 flit per cycle | 0.789 (0.784 with the second seed) | bench, `+test=uniform` |
| instances | about 50,000 planned | 123,063 after placement, 112,278 after synthesis; over the plan | r08 |
| SLVT share | at most 32% | 10.3% after placement | r08 |
| outline | 1.3:1 at 48% utilization | 216.6 x 167.1 um die (1.30:1), 48.1% at the floorplan, 55.0% after placement; provisional until RTL freeze | r08 |
| SRAM read to output register | one cycle | +319.6 ps slack after placement | r08 |
| clock skew, insertion delay | 80 ps, 350 ps | clk 43.1 ps and 335.0 ps (latest late arrival, registers and SRAMs), pclk 19.0 ps and 222.1 ps, with the trunk after repair, placement parasitics (`make check-clocks`); 143.9 ps and 500.7 ps with the stock tree on the same placement | r08 |
| static IR drop | 2.5% per rail | 3.03% VDD, 3.27% VSS on the grid of r08 and 1.33%, 1.54% on the grid of commit f52ce2b, both with OpenROAD at default activity plus 3 mW per SRAM on the r08 placement; sign-off's check at the workload's power not run | r08 |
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
| `make cts`, `make route`, `make finish` | the clock tree with its trunk, routing and the GDS |
| `make signoff` | builds the design to GDS, then runs the whole `signoff run signoff/quercus_rtr.toml` and every own check, and fails if either fails |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases, on the latest stage built |
| `make model` | the two Murphi models (link credits and the buffer manager), outside CI |

`.ci/run` installs what it needs and calls `make ci`, which took 54 minutes from an empty build folder on commit 57dd89c, and 99 minutes on commit c04d539 while three other flow runs shared the machine (6 passed, 0 failed both times), most of it in synthesis and global placement, against an aim of 20. `build/` is a link to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates.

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

- Setup after placement misses the target of about -60 ps: WNS -112.2 ps, TNS -4.41 ns with the committed flow (run r10; -135.2 ps in run r08 and -159.6 ps in run r05 on the same netlist). Every failing endpoint closes the one-cycle allocation loop. Its registers sit at the ports they serve, so the loop's wire crosses the die twice. A placement region for the allocator's registers made global placement diverge (run r07), and copies of the read and send registers for the allocator's own use gained only 5 ps, because the loop also starts at the output ports' room counts and ends at their send registers (run r09). The repair after the clock tree brings the loop to -1.7 ps with placement parasitics (run r08).
- The design is larger than planned: 112,278 cells after synthesis against about 50,000 planned (the locked limits allow 1.5 times their setting of 100,000). The per-slot arrays of the buffer managers hold most of it (run r01).
- Routing, the GDS and the whole sign-off run are not finished. The clock tree of run r08 has the planned trunk and meets the insertion and skew limits after repair (335.0 ps, 43.1 ps) with placement parasitics, and setup and hold after its repair stand at -1.7 ps and +9.0 ps. That repair took 3 hours 20 minutes, so the flow now repairs the worst 5% of the endpoints after the tree. Global routing of r08, with capacity taken off M2 and M3, ended with no overflow, but the allocation loop lost about 100 ps there (worst -99.7 ps; hold +10.0 ps): the transition repair, which works to 80 ps, put wire buffers on the loop's long nets, and this run held the setup repair back to slack below -100 ps to save time (run r08). The first pass of detailed routing left 41,425 violations (47,021 in r06), most of them end-of-line conflicts on M2 at pin access, in 44 minutes on 12 threads and 38 GB; later passes have not been run on this netlist (r06 reached 8,781 after two).
- RTL freeze is not declared, so the outline stays provisional.
- The clock-layer report has not been run, since no routed database exists. Static IR drop has been run only in OpenROAD at the tool's default activity: 3.03% and 3.27% on the grid that r08 was built with, 1.33% and 1.54% on the current grid, which has not yet been routed (run r08).
- Coverage misses only the saturation of the 16-bit error counters (65,535 events, too long for the bench) and of the pending-credit counts, which one flit per cycle cannot reach.
- Six mutants survive (`signoff run --only mutants` still passes its bar). Each was judged unreachable from the pins: a class-1 packet that routing never produces, the ejection output's class 1, a link written to a slot freed in the next cycle, a stuck filler flag that changes nothing, and the favoured class after an idle cycle, which the interface leaves free.
- With a node coordinate at or beyond the ring size, which the registers accept as written, the reference model and the RTL route differently. The interface does not define routing for that case, and the bench avoids it.
- The Murphi model of the link protocol does not yet include the room hold or the ready pins. The buffer manager's model includes the early end of a packet but not the credit return or the filler data.
