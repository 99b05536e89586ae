# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus. It has seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, forwards packets of one to five flits by virtual cut-through, and keeps each input's flits in a 64-flit buffer that its four VCs share, in two `fakeregfile_64x64` macros per input. A separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters complete it. It is hardened flat on ASAP7, as one level named `quercus_rtr`, for 850 MHz at the aged slow corner.

<img src="runs/r14_route.png" width="360" alt="routed design, run r14, M5 to M7">

**Status: not signed off.** Run r14 rebuilt the design from the committed files (commit 6c461ea) in an empty build folder, to GDS, and the whole sign-off ran on it: 20 checks passed, DRC and the static drop now among them, and the misses are setup on the allocation loop (-121.2 ps), transition on 576 pins at SS, and one short between VSS and a signal net on M4 that eight passes of detailed routing left, with the gate-level core-reset failure that is traced to the simulation. Each stands in `signoff/pending` with its figure, and `runs/signoff.csv` holds the run's figures. The run failed rather than stayed open only on three rows of the pending list that this run no longer needed (drop, DRC, clock transition); the list has been restated from it. The RTL is frozen at commit b76a19d, and the outline is fixed from its synthesis.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | routed, sign-off: WNS -121.2 ps, 159 of 32,518 endpoints, 5.63 ns in all, the worst paths on the allocation loop; after placement -204.4 ps, TNS -8.19 ns, and -57.8 ps after the clock tree's repair (target about -60 ps after placement, not met) | r14 |
| hold at FF and aged SS | met | routed, sign-off: met in both modes at every corner, worst +4.4 ps at FF | r14 |
| head latency at zero load | at most 7 cycles | 5 cycles | r14 sign-off bench, `+test=zero_load` |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | r14 sign-off bench, `+test=permutation` |
| uniform random traffic, mean per output | at least 0.6 flit per cycle | 0.789 | r14 sign-off bench, `+test=uniform` |
| instances | about 50,000 planned | 112,264 after synthesis, 123,482 after placement, 132,663 logic cells after routing; over the plan | r14 |
| SLVT share | at most 32% | 12.8% of logic cells after routing (`make check-layout`) | r14 |
| outline | 1.3:1 at 48% utilization | die 216.594 x 167.13 um (36,199 um2, 1.30:1), fixed at RTL freeze from 16,957 um2 at 48%; 59.0% of the core after routing | r05, r14 |
| SRAM read to output register | one cycle | +265.5 ps slack after placement | r14 |
| clock skew, insertion delay | 80 ps, 350 ps | routed, extracted (`make check-clocks`): clk 71.7 ps and 349.5 ps over 14,984 register and SRAM pins, pclk 23.4 ps and 228.0 ps | r14 |
| clock transition | 50 ps | sign-off: met at every corner, worst 46.9 ps at TT | r14 |
| static IR drop | 2.5% per rail | sign-off: VDD 2.30%, VSS 1.67% | r14 |
| clock trunk below M5 | none beyond pin access | 62.2 um on M2 to M4 beyond pin access on 52 of 469 nets above the leaves (`make clock-layers`), not met | r14 |
| sign-off at SS aged and FF | SIGNOFF PASS | SIGNOFF FAIL: 20 checks passed, 5 not applicable, record not compared; gatesim, routing, lvs, slack and electrical were open (on the pending list), and ir, drc and clocks failed only on rows that the pending list of the time no longer needed; the list has been restated from this run | r14 |

## Using it

You need the tools of this machine: the `signoff` command (the project's sign-off; nothing in this repository replaces it), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, and, for `make model` only, the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, and the four-state simulation |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow` |
| `make place-report` | timing, utilization around each input port and the SRAM read paths of the placed design, and its picture |
| `make check-placed` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | the clock tree with its trunk, routing and the GDS |
| `make route-image` | a picture of the routed layout's upper layers from the GDS |
| `make signoff` | builds the design to GDS, then runs the whole `signoff run signoff/quercus_rtr.toml` and every own check, and fails if either fails |
| `make reset-bypass-sim` | a four-state Icarus run of the synthesized netlist (or `CHECK_NETLIST=6_final.v`) through a core reset with the reset synchronisers used and bypassed |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases, on the latest stage built |
| `make model` | the two Murphi models (link credits and the buffer manager), outside CI |

`.ci/run` installs what it needs and calls `make ci`, which took 54 minutes from an empty build folder on commit 57dd89c, and 99 minutes on commit c04d539 while three other flow runs shared the machine (6 passed, 0 failed both times), most of it in synthesis and global placement, against an aim of 20. `build/` is a link to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. To judge another build folder, give the sign-off run `-D results=FOLDER`.

## What is where

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `model/murphi/` | the Murphi models of the link protocol and the buffer manager |
| `constraints/`, `scripts/tech/` | the SDC of each mode and the technology script that writes the derates, transition limits and clock layer rule from the kit at build time |
| `flow/` | the flow's settings and hooks: floorplan, pins, macros, keep-out, power grid, scan insertion and stitching, clock tree, reports |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list of misses |
| `scripts/check/`, `tests/` | the project's own checks, unit tests, the scan-shift and four-state simulations, and their bad inputs |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and records |

## Closed and open

Closed: the specification, interface, integration notes and design review (rows R1 to R22); the Murphi models, the link model now with the room hold and the link ready; the RTL at full size, frozen at commit b76a19d; the testbench of twelve runs with mutants and coverage; the constraints and technology script; the flow to GDS at the specification's clock; whole sign-off runs on designs that the committed flow routed (r13, and r14 from an empty build folder). The design is one flat level, so no timing across a hierarchy is needed.

Sign-off on run r14 passed lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, drc, ir, clocks, corners, parasitics, power, constrained, exceptions, sdc and goals (head latency 5 cycles, permutation 1.0, uniform 0.789; DRC 0 markers on the windows it ran; drop 2.30% on VDD and 1.67% on VSS; clock transition 46.9 ps at worst); frozen, rebuilt, antenna, levels and faults had nothing to judge (nothing frozen, no rebuilt view, no antenna rules in the kit, no hardened block, no fault listed), and record wrote its figures without comparing them. It measured 153.4 mW on the uniform workload at 850 MHz. The own checks on the routed database passed the SLVT share, utilization, outline, keep-out placement, obstructions and wires, pin sides, macros, clock insertion and skew of clk and pclk, the scan-shift simulation of all sixteen chains and the four-state simulation; they failed on clock wiring below M5.

Open (each miss of run r14 has its row in `signoff/pending`):

- Setup: -121.2 ps at the slow corner after routing, 159 endpoints, the worst of them on the one-cycle allocation loop (run r14; -121.2 ps in run r13 too). The loop starts at the output ports' room registers and the buffer managers' flags beside the inputs, and ends at the allocator's busy, read and send registers, so its wire crosses the die. Copies of the read and send registers gained 5 ps (run r09), and the room register moved into the allocator lost 17 ps (run r12). In run r13 the capture clock of the worst routed path came 59 ps before its launch clock, from the imbalance of trunk groups 0 and 3; run r14's clk skew is 71.7 ps. What remains is to balance the trunk after routing, and to register the loop's long wires at both ends (a second cycle between grant and crossbar, head latency 6 of the 7 allowed) or hold the loop's logic together in placement.
- Transition: 576 pins over 100 ps at SS (worst 472 ps, behind a hold buffer), 151 at TT and 93 at FF (run r14; 108 at SS in run r13). Global routing repairs transitions before its setup and hold repair, which then make these, and no repair runs after detailed routing. A repair stage on the routed database against extracted wires (`flow/scripts/extract.tcl`, `flow/scripts/eco_route.tcl`, not yet called by make) counts the same 576 pins as sign-off and took them to 88 with estimated wires and hold mended, but its detailed routing stopped on a pin without an access point (DRT-1231); see run record r14.
- Routing: eight passes of detailed routing leave two violations (41,766, 7,626, 5,983, 273, 22, 5, 2, 2), a short and an end-of-line keep-out on M4 between VSS and one signal net at (181.93, 131.21 um), which give one LVS short and two sign-off routing markers (run r14). Less M2 to M4 capacity in global routing north of the keep-out, where run r13 left most of its 304, cost 228 ps of setup before repair and was withdrawn.
- Clock: 62.2 um of the trunk's wiring lies on M2 to M4 beyond pin access on 52 nets, in the stacks up from the buffers' pins (run r14); the hook after global routing takes the long legs up to M5 and M6. The clk insertion delay is 349.5 ps against 350. The trunk's bad-input case cannot be judged while its check fails on the good database.
- Gate-level simulation fails in `+test=core_reset` on both netlists, in the core reset that runs with `scan_mode` at 1 (the synchronisers bypassed), while the RTL passes. A copy of the bench with prints, built on the synthesized netlist with sign-off's own Verilator command, shows the simulation breaking the netlist's own equation: the bypass term `scan_mode & ~rst_n` reads 0 for the 20 cycles checked while its inputs read 1 and 0 (run r11). Signoff 1.6d gives the same failure (runs r11, r13 and r14, where it was tried again on both netlists). The rows therefore start with 'tool:', and `make reset-bypass-sim` stands in: a four-state Icarus run of the netlist (with `CHECK_NETLIST=6_final.v` the final one) in which the seven ready pins fall after the first clk edge of a core reset with `scan_mode` at 0 and at 1. It passed on both netlists of run r11 and fails on a copy with the bypass term tied to 0 (`tests/cases/reset_bypass_broken.sh`). It runs without gate delays.
- Run r14 rebuilt the design in an empty build folder with `make synth`, `floorplan`, `place` and `cts`, and the routing steps through the flow's own targets as `make route` calls them, with a diagnosis between them; `make signoff` itself has not been run from an empty build folder to the end.
- The design is larger than planned: 112,278 cells after synthesis against about 50,000 planned (the locked limits allow 1.5 times their setting of 100,000). The per-slot arrays of the buffer managers hold most of it (run r01).
- Coverage misses only the saturation of the 16-bit error counters (65,535 events, too long for the bench) and of the pending-credit counts, which one flit per cycle cannot reach.
- Two mutants survive the bench on the allocator of commit 1ebf370, one in each draw (29 of 30 and 19 of 20 caught). That allocator left four survivors, and two more tests in the congestion run kill two of them. One holds class 1 of Y+ for a packet on Y- VC 0 whose input reads no other head while it waits, and checks that one-flit rivals with room wait behind it. The other holds a one-flit packet on every VC of every input while the input streams one-flit packets on its next VC, and checks that the stream goes on in the cycle after the held grant. The two survivors cannot be seen at the pins, as a probe of all twelve runs shows. The class-free term for injection VC 2 in class 1 at the ejection output never matters, because every packet is ejected in class 0, so the ejection never holds class 1 (0 cycles). An append's write to the next pointer of a slot being read is always rewritten before it is read (up to 732 writes in the Z+ input, none read). The injection input's filler-read mutant that survived runs r13 and r14 is not among the mutants drawn for commit 1ebf370. Sign-off's equivalence step does not prove the two, so they stay listed.
- With a node coordinate at or beyond the ring size, which the registers accept as written, the reference model and the RTL route differently. The interface does not define routing for that case, and the bench avoids it.
- The buffer manager's Murphi model does not include the credit return or the filler data, and the link model leaves out the allocator's own timing (see the specification, section Model checking).
- `.ci/run` takes 54 to 99 minutes against the 20 aimed for, most of it in synthesis and global placement.
