# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus. It has seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, forwards packets of one to five flits by virtual cut-through, and keeps each input's flits in a 64-flit buffer that its four VCs share, in two `fakeregfile_64x64` macros per input. A separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters complete it. It is hardened flat on ASAP7, as one level named `quercus_rtr`, for 850 MHz at the aged slow corner.

<img src="runs/r22_route.png" width="360" alt="routed design, run r22, M5 to M7">

**Status: not signed off.** Run r22 took the current RTL (commit a20d368) through the committed flow of commit 949324b to GDS in a build folder of its own, and the whole sign-off ran on it: 23 checks passed, and the misses are setup on the allocation loop (-84.3 ps, 168 endpoints) and transition on 352 pins at SS. Each stands in `signoff/pending` with its figure, and `runs/signoff.csv` holds the run's figures. The run's gate-level core-reset failure was traced to the simulator, and with the testbench's pin copies `+test=core_reset` now passes on both of its netlists (see below). The run failed only on routing and clocks, whose pending rows from run r15 (one router marker, clock transition at TT) found nothing left to hold; the list has been restated from it. Two floorplan and flow changes made this run: the north pins no longer stand over the SRAMs, which ended the detours across the Z+ tile that kept runs r18 and r19 from being routed, and a bounded setup repair runs at placement. The RTL was frozen at commit b76a19d and the outline fixed from its synthesis; the changes since, all in the allocator's loop, are proven equal to the frozen design.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | after placement: WNS -2.5 ps, TNS -2.5 ps (target about -60 ps, met; -70.5 ps before the placement stage's setup repair, run r21); routed, sign-off: WNS -84.3 ps, 168 of 32,532 endpoints, 3.77 ns in all, the worst paths on the allocation loop (run r15: -125.3 ps, 380, 10.83 ns) | r22 |
| hold at FF and aged SS | met | routed, sign-off: met in both modes at every corner, worst +2.2 ps at FF | r22 |
| head latency at zero load | at most 7 cycles | 5 cycles | r22 sign-off bench, `+test=zero_load` |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | r22 sign-off bench, `+test=permutation` |
| uniform random traffic, mean per output | at least 0.6 flit per cycle | 0.789 | r22 sign-off bench, `+test=uniform` |
| instances | about 50,000 planned | 113,531 after synthesis, 124,105 after placement, 133,671 logic cells after routing; over the plan | r22 |
| SLVT share | at most 32% | 13.0% of logic cells after routing (`make check-layout`) | r22 |
| outline | 1.3:1 at 48% utilization | die 216.594 x 167.13 um (36,199 um2, 1.30:1), fixed at RTL freeze from 16,957 um2 at 48%; 59.3% of the core after routing | r05, r22 |
| SRAM read to output register | one cycle | +329.4 ps slack after placement | r22 |
| clock skew, insertion delay | 80 ps, 350 ps | routed, extracted (`make check-clocks`): clk 73.8 ps and 338.2 ps over 14,991 register and SRAM pins, pclk 50.6 ps and 261.7 ps | r22 |
| clock transition | 50 ps | sign-off: met at every corner, worst 36.4 ps at TT | r22 |
| static IR drop | 2.5% per rail | sign-off: VDD 2.01%, VSS 1.55% | r22 |
| clock trunk below M5 | none beyond pin access | 93.96 um on M2 to M4 beyond pin access on 60 of 462 nets above the leaves (`make clock-layers`), not met | r22 |
| sign-off at SS aged and FF | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed; gatesim, slack and electrical were open (on the pending list); routing and clocks failed only on pending rows of run r15 that this run no longer needed; the list has been restated from this run | r22 |

## Using it

You need the tools of this machine: the `signoff` command (the project's sign-off; nothing in this repository replaces it), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, and, for `make model` only, the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the placed-design check and its bad-input cases, sign-off's early checks on the placed database, and the four-state simulation |
| `make place` | synthesis, floorplan, power grid, scan and placement, with a bounded setup repair before detailed placement, into `build/flow` |
| `make place-report` | timing, utilization around each input port and the SRAM read paths of the placed design, and its picture |
| `make check-placed` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | the clock tree with its trunk, routing and the GDS |
| `make route-image` | a picture of the routed layout's upper layers from the GDS |
| `make views` | the hand-off views of the final database into `build/views`: GDS, netlists, SPEF of each corner, the SDC of each mode, the abstract and the SS and FF timing models, and the clock-layer report, then `make check-abstract`, which holds the abstract to the final DEF (8.5 minutes on run r22's database) |
| `make signoff` | builds the design to GDS, then runs the whole `signoff run signoff/quercus_rtr.toml` and every own check, and fails if either fails |
| `make reset-bypass-sim` | a four-state Icarus run of the synthesized netlist (or `CHECK_NETLIST=6_final.v`) through a core reset with the reset synchronisers used and bypassed |
| `make own-checks` | the project's own layout, clock, clock-layer, scan-shift and four-state checks with their bad-input cases, on the latest stage built |
| `make model` | the two Murphi models (link credits and the buffer manager), outside CI |
| `make allocator-equiv` | proves the allocator of commit 1ebf370 equal to its form at the RTL freeze, and the allocator with the seven output ports, and the buffer manager, of the current RTL equal to those of commit 1ebf370, each at two, three and four VCs, and sees the proofs fail on their bad inputs (32 to 50 minutes beside flow runs, outside CI) |

`.ci/run` installs what it needs and calls `make ci`, which took 39 minutes in a fresh clone of commit 5569c32 with an empty HOME and an environment holding only PATH and FLOW_HOME, with nothing else running, 35 minutes on commit 949324b beside two global routings, 31 minutes on commit 514ccaa, 54 minutes on commit 57dd89c, and 99 minutes on commit c04d539 while three other flow runs shared the machine (6 passed, 0 failed each time), most of it in synthesis and global placement, against an aim of 20. In those runs the steps after placement and the four-state simulation ran one after another. Now the four-state simulation runs beside the flow with the function checks, and once placement is done the placement check, the placed-design check, its bad-input cases and sign-off's early checks run side by side, each reading the placed database and writing its own folder. If the flow fails, the three steps that read its database are marked failed without being run, because `build/` may hold an older one. `build/` is a link to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. To judge another build folder, give the sign-off run `-D results=FOLDER`.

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
| `views/` | the committed abstract and timing models of the block, built by `make views` and compared with a fresh build by sign-off |
| `runs/` | the run table and records |

## Closed and open

Closed: the specification, interface, integration notes and design review (rows R1 to R22); the Murphi models, the link model now with the room hold and the link ready; the RTL at full size, frozen at commit b76a19d, with three proven-equal changes to the allocator's loop since (commits 1ebf370, 4f07a0d and a20d368, `make allocator-equiv`); the testbench of twelve runs with mutants and coverage; the constraints and technology script; the flow to GDS at the specification's clock; whole sign-off runs on designs that the committed flow routed (r13, r14 from an empty build folder, r15, and r22 on the current RTL); the placed timing target (run r22). The design is one flat level, so no timing across a hierarchy is needed.

Sign-off on run r22 passed lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, drc, lvs, ir, corners, parasitics, power, constrained, exceptions, sdc and goals (head latency 5 cycles, permutation 1.0, uniform 0.789; DRC 0 markers on the windows it ran; drop 2.01% on VDD and 1.55% on VSS; coverage 99.6% of lines and 99.3% of branches); frozen, rebuilt, antenna, levels and faults had nothing to judge (nothing frozen, no rebuilt view, no antenna rules in the kit, no hardened block, no fault listed), and record wrote its figures without comparing them. It measured 153.7 mW on the uniform workload at 850 MHz. Routing (0 violations, no short, no open) and clocks (transition, port skew) passed every item but the pending rows of run r15 that they no longer needed. The own checks on the routed database passed the SLVT share, utilization, outline, keep-out placement, obstructions and wires, pin sides, macros, clock insertion and skew of clk and pclk, the scan-shift simulation of all sixteen chains and the four-state simulation; they failed on clock wiring below M5.

Open (each miss of run r22 has its row in `signoff/pending`):

- Setup: -84.3 ps at the slow corner after routing, 168 endpoints and 3.77 ns in all, the worst on the allocation loop from the allocator's copy of the filler flags (`filling[23]` to `input_busy[3]`) (run r22; -125.3 ps, 380 endpoints and 10.83 ns in run r15). Placement meets its target with the placement stage's setup repair (-2.5 ps), the tree's repair leaves -35.1 ps, global routing's -60.7 ps (flow figures; -63.2 ps read with the diagnosis script), and the extracted wires read 21 ps worse still. The RTL's own contribution: since run r15 the allocator keeps in registers of its own the output ports' link state, the room holds without the registered grant (commit 4f07a0d) and the buffer managers' filler flags (commit a20d368), each proven equal; without the placement repair the same placement reads -70.5 ps (run r21; run r19 on the old pins -115.8 ps). Moving the room register into the allocator did not gain (runs r12, r20). Still to try: a second cycle between grant and crossbar (head latency 6 of the 7 allowed), holding the loop's logic together in placement, or a repair after detailed routing that sees the new nets' wires before it routes them (see below).
- Routing congestion at the north tiles: with the north pins off the SRAMs, global routing of run r22 left 308 nets with guides more than 40 um beyond their half-perimeter (run r19: 735, run r15: 508), 21 of them across the Z+ tile where run r19 had 340, and most of the rest between the two north tiles and beside the keep-out (run records r21, r22). Not a miss, but the densest part of the layout.
- Transition: 352 pins over 100 ps at SS (worst 222.7 ps), 55 at TT and 18 at FF (run r22; 622, 212 and 121 in run r15). Global routing repairs transitions before its setup and hold repair, which then make these, and no repair runs after detailed routing. Two repair stages on the routed database, against its extracted wires, are in the repository and not called by make, because both were worse than the database they started from: one that routed every net globally again (`flow/scripts/routed_repair.tcl`, run record r17, on run r15), and one that routes only the nets it changed and keeps the other wires (`flow/scripts/eco.tcl`, run record r23, on run r22: setup -84.3 to -159.7 ps and 352 to 565 pins at sign-off, the worst behind buffers that it sized while their new nets had no wire yet).
- Clock: 93.96 um of the trunk's wiring lies on M2 to M4 beyond pin access on 60 of 462 nets, in the stacks up from the buffers' pins (run r22; 77.6 um on 54 nets in run r15); the hook after global routing takes the long legs up to M5 and M6. The trunk's bad-input case cannot be judged while its check fails on the good database.
- Gate-level simulation of run r22 failed in `+test=core_reset` on both netlists, in the core reset that runs with `scan_mode` at 1 (the synchronisers bypassed), while the RTL passed. The cause is in Verilator 5.046 as sign-off builds the bench: a continuous assignment whose inputs are all written after time 0 by class methods alone is evaluated only once at time 0. The bench wrote `rst_n`, `presetn` and `scan_mode` only from its class `rtr_bench`, so in sign-off's generated model the bypass term `scan_mode & ~rst_n` stayed 0 and the reset never reached the ready registers. Verilator gives no warning on these nets, even with `-Wall` and UNOPTFLAT on. `make gatesim-class-writes` (`tests/cases/gatesim_class_writes/run.sh`) stays as the record of this behaviour on the reset cone alone in sign-off's flat form: it fails in Verilator and passes in Icarus, and it passes in Verilator when a process of the testbench module copies the class's writes onto the pins. Because of it, the testbench now drives those three pins through copies that initial blocks of the module make (a plain `always @(x)` copy was reduced by Verilator to the same form). With them, sign-off's gate-level check on both netlists of run r22 passes `+test=core_reset` from all four starts, and its two rows are gone from `signoff/pending`. The same check fails `+test=limits` on both netlists from every start, because those netlists come from the RTL of commit a20d368, before the registers refused NODE and SIZE writes that put the node outside its ring (commit bc3bf01), and the limits run now checks those refusals. That run stops after 20 such failures, so the rest of it is unchecked on the netlists until a netlist of the current RTL is simulated. The other ten runs pass on both. `make reset-bypass-sim` still checks the bypass in four-state Icarus, where the seven ready pins must fall after the first clk edge of a core reset with `scan_mode` at 0 and at 1 (with `CHECK_NETLIST=6_final.v` on the final netlist). It passed on both netlists of run r11, fails on a copy with the bypass term tied to 0 (`tests/cases/reset_bypass_broken.sh`) and runs without gate delays.
- Run r14 rebuilt the design in an empty build folder with `make synth`, `floorplan`, `place` and `cts`, and the routing steps through the flow's own targets as `make route` calls them; runs r15 and r22 ran the same flow steps in build folders of their own (r22 from run r21's synthesis and floorplan, which are the same). `make signoff` itself has not been run from an empty build folder to the end.
- The design is larger than planned: 113,531 cells after synthesis of the current RTL (runs r19 and r22; 113,936 in run r15) against about 50,000 planned (the locked limits allow 1.5 times their setting of 100,000). The per-slot arrays of the buffer managers hold most of it (run r01).
- Coverage misses only the saturation of the pending-credit counts, which one flit per cycle cannot reach. The error counters' saturation is reached in the errors run, which drives the CREDIT count of Z- 1,000 events past 65,535.
- Two mutants survive the bench, one in each draw (29 of 30 and 19 of 20 caught), on the allocator of commit 1ebf370 and again, the same two, on the RTL of commits 4f07a0d and a20d368. That allocator left four survivors, and two more tests in the congestion run kill two of them. One holds class 1 of Y+ for a packet on Y- VC 0 whose input reads no other head while it waits, and checks that one-flit rivals with room wait behind it. The other holds a one-flit packet on every VC of every input while the input streams one-flit packets on its next VC, and checks that the stream goes on in the cycle after the held grant. The two survivors cannot be seen at the pins, as a probe of all twelve runs shows. The class-free term for injection VC 2 in class 1 at the ejection output never matters, because every packet is ejected in class 0, so the ejection never holds class 1 (0 cycles). An append's write to the next pointer of a slot being read is always rewritten before it is read (up to 732 writes in the Z+ input, none read). The injection input's filler-read mutant that survived runs r13 and r14 is not among the mutants drawn for commit 1ebf370. Sign-off's equivalence step does not prove the two, so they stay listed.
- The buffer manager's Murphi model does not include the credit return or the filler data, and the link model leaves out the allocator's own timing (see the specification, section Model checking).
- `.ci/run` takes 31 to 99 minutes against the 20 aimed for (39 minutes on commit 5569c32 with the machine to itself), most of it in synthesis and global placement, which since the new pins runs 1,874 iterations, 1,503 of them in the routability mode.
