# Quercus-RTR

Quercus-RTR is the router of one node chip in a 1,024-node 8x8x16 torus. It has seven input and seven output ports (X+, X-, Y+, Y-, Z+, Z- and the node's injection and ejection) of 128-bit flits, forwards packets of one to five flits by virtual cut-through, and keeps each input's flits in a 64-flit buffer that its four VCs share, in two `fakeregfile_64x64` macros per input. A separable allocator, a 7x7 crossbar and an APB3 port for configuration and error counters complete it. It is hardened flat on ASAP7, as one level named `quercus_rtr`, for 850 MHz at the aged slow corner.

<img src="runs/r15_route.png" width="360" alt="routed design, run r15, M5 to M7">

**Status: not signed off.** Run r15 took the allocator of commit 1ebf370, which arbitrates both read cases of each input in parallel, through the committed flow to GDS in a build folder of its own, and the whole sign-off ran on it: 22 checks passed, and the misses are setup on the allocation loop (-125.3 ps), transition on 622 pins at SS, one metal-spacing marker on M2 at the keep-out's edge that eight passes of detailed routing left, and clock transition at TT on 11 clock pins (56.0 ps against 50), with the gate-level core-reset failure that is traced to the simulation. Each stands in `signoff/pending` with its figure, and `runs/signoff.csv` holds the run's figures. The run failed on the clock transition, which was not on the pending list, and on two rows of that list that it no longer needed (the LVS and router shorts of run r14); the list has been restated from it. The RTL was frozen at commit b76a19d and the outline fixed from its synthesis; the changes since, all in the allocator's loop, are proven equal to the frozen design. The current RTL (commit a20d368) keeps the output ports' link state, the room holds and the buffer managers' filler flags in allocator registers; it places at -115.8 ps (run r19, from -158.7 ps in run r15) but has not been routed in detail: the global routing of runs r18 and r19 detoured round the Z+ tile's upper SRAM, across which the channel between the tile's two SRAMs meets the Z+ transmit pins, and read far worse than run r15 (-829.8 and -472.0 ps against -103.1 ps), so the routed and sign-off figures below remain run r15's, on commit 1ebf370.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, aged | 1.176 ns | after placement, current RTL: WNS -115.8 ps, TNS -3.94 ns (r18: -130.9 ps, -5.86 ns; r15: -158.7 ps, -10.08 ns; target about -60 ps, not met); routed, sign-off, commit 1ebf370: WNS -125.3 ps, 380 of 32,518 endpoints, 10.83 ns in all, the worst paths on the allocation loop from the send state (r14: -121.2 ps, 159, 5.63 ns) | r19, r15 |
| hold at FF and aged SS | met | routed, sign-off: met in both modes at every corner, worst +3.6 ps at FF | r15 |
| head latency at zero load | at most 7 cycles | 5 cycles | r15 sign-off bench, `+test=zero_load` |
| permutation traffic, lowest output | 1.0 flit per cycle | 1.0 | r15 sign-off bench, `+test=permutation` |
| uniform random traffic, mean per output | at least 0.6 flit per cycle | 0.789 | r15 sign-off bench, `+test=uniform` |
| instances | about 50,000 planned | 113,531 after synthesis of the current RTL (r19); 113,936 after synthesis, 126,119 after placement, 135,481 logic cells after routing in r15; over the plan | r19, r15 |
| SLVT share | at most 32% | 12.5% of logic cells after routing (`make check-layout`) | r15 |
| outline | 1.3:1 at 48% utilization | die 216.594 x 167.13 um (36,199 um2, 1.30:1), fixed at RTL freeze from 16,957 um2 at 48%; 59.9% of the core after routing | r05, r15 |
| SRAM read to output register | one cycle | +251.1 ps slack after placement | r15 |
| clock skew, insertion delay | 80 ps, 350 ps | routed, extracted (`make check-clocks`): clk 72.6 ps and 338.8 ps over 14,984 register and SRAM pins, pclk 27.4 ps and 230.9 ps | r15 |
| clock transition | 50 ps | sign-off: met at SS and FF; at TT 11 of 15,243 clock pins over the limit, worst 56.0 ps at `u_input_zp.flit_data[122]`, not met (46.9 ps in run r14) | r15 |
| static IR drop | 2.5% per rail | sign-off: VDD 1.94%, VSS 1.55% | r15 |
| clock trunk below M5 | none beyond pin access | 77.6 um on M2 to M4 beyond pin access on 54 of 457 nets above the leaves (`make clock-layers`), not met | r15 |
| sign-off at SS aged and FF | SIGNOFF PASS | SIGNOFF FAIL: 22 checks passed; gatesim, slack and electrical were open (on the pending list), clocks failed on transition at TT, and lvs and routing failed on the shorts rows of run r14 that this run no longer needed (routing's one marker was open); the list has been restated from this run | r15 |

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
| `make allocator-equiv` | proves the allocator of commit 1ebf370 equal to its form at the RTL freeze, and the allocator with the seven output ports, and the buffer manager, of the current RTL equal to those of commit 1ebf370, each at two, three and four VCs, and sees the proofs fail on their bad inputs (32 to 50 minutes beside flow runs, outside CI) |

`.ci/run` installs what it needs and calls `make ci`, which took 31 minutes in a fresh clone of commit 514ccaa with an empty HOME (one two-core sign-off check beside it), 54 minutes on commit 57dd89c, and 99 minutes on commit c04d539 while three other flow runs shared the machine (6 passed, 0 failed each time), most of it in synthesis and global placement, against an aim of 20. `build/` is a link to a folder of your choice, for example under `/var/cache`. A flow stage is redone when the content of its inputs changes, not their dates. To judge another build folder, give the sign-off run `-D results=FOLDER`.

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

Closed: the specification, interface, integration notes and design review (rows R1 to R22); the Murphi models, the link model now with the room hold and the link ready; the RTL at full size, frozen at commit b76a19d, with three proven-equal changes to the allocator's loop since (commits 1ebf370, 4f07a0d and a20d368, `make allocator-equiv`); the testbench of twelve runs with mutants and coverage; the constraints and technology script; the flow to GDS at the specification's clock; whole sign-off runs on designs that the committed flow routed (r13, r14 from an empty build folder, and r15). The design is one flat level, so no timing across a hierarchy is needed.

Sign-off on run r15 passed lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, drc, ir, corners, parasitics, power, constrained, exceptions, sdc and goals (head latency 5 cycles, permutation 1.0, uniform 0.789; DRC 0 markers on the windows it ran; drop 1.94% on VDD and 1.55% on VSS); frozen, rebuilt, antenna, levels and faults had nothing to judge (nothing frozen, no rebuilt view, no antenna rules in the kit, no hardened block, no fault listed), and record wrote its figures without comparing them. It measured 154.1 mW on the uniform workload at 850 MHz. It failed on clock transition at TT, on routing and LVS; the last two only on the shorts rows of run r14, which this run no longer needed. The own checks on the routed database passed the SLVT share, utilization, outline, keep-out placement, obstructions and wires, pin sides, macros, clock insertion and skew of clk and pclk, the scan-shift simulation of all sixteen chains and the four-state simulation; they failed on clock wiring below M5.

Open (each miss of run r15 has its row in `signoff/pending`):

- Setup: -125.3 ps at the slow corner after routing, 380 endpoints and 10.83 ns in all, the worst from the allocator's send state (`send_class[4]` to `send_tail[4]`) (run r15, commit 1ebf370; -121.2 ps, 159 endpoints and 5.63 ns in run r14). Since then the allocator keeps in registers of its own the output ports' link state, the room holds without the registered grant (commit 4f07a0d, run r18) and the buffer managers' filler flags (commit a20d368, run r19), each proven equal; the placed WNS went from -158.7 to -130.9 to -115.8 ps and the TNS from -10.08 to -3.94 ns. The worst placed paths now start at the Z- output's room register and the allocator's read registers. The placed target of about -60 ps is not met. After the tree, run r19 reads -63.8 ps and 3.83 ns (run r15: -78.6 ps, 6.35 ns). Moving the room register into the allocator as well gained 5 ps and lost 0.9 ns of TNS (run r20, not kept; run r12 found the same), since the candidates beside every input read it wherever it stands. Still to try: registering the loop's long wires at both ends (a second cycle between grant and crossbar, head latency 6 of the 7 allowed) or holding the loop's logic together in placement.
- Routing congestion at the Z+ tile: in run r18, global routing and its repair left 1,152 nets with guides more than 40 um beyond their half-perimeter (run r15: 508), 567 of them round the 26 um channel between the Z+ tile's two SRAMs under the north edge, up to 570 um, and global-route parasitics read -829.8 ps against run r15's -103.1 ps. Run r19 left 735 such nets, 340 of them there, and read -472.0 ps, the worst path from the Z+ output's `tx_data` register to its pin. Routing the whole design again after the repairs read worse. In run r19, 319 of the 344 detoured nets there cross the upper Z+ SRAM between the channel and the Z+ transmit pins east of it. Detailed routing of the current RTL was therefore not run; the crossing needs room first (the transmit pins kept off the span above that SRAM, or more tracks over it) (run records r18, r19). Repairing the routed database against its extracted wires and routing it globally again was also worse than the flow's own result (run record r17).
- Transition: 622 pins over 100 ps at SS (worst 366.2 ps), 212 at TT and 121 at FF (run r15; 576 at SS in run r14). Global routing repairs transitions before its setup and hold repair, which then make these, and no repair runs after detailed routing. A second transition repair after global routing's repairs took run r14's 431 pins (global-route wires) to 237 and cost 28 ps of setup (run record r16); the worst of those it left lie on long nets between the Z ports' pins on the north edge and their buffers, where the rows above the north SRAMs are blocked. A repair stage on the routed database (`flow/scripts/extract.tcl`, `flow/scripts/routed_repair.tcl`, not called by make) repairs against the extracted wires and routes the design again: on run r15 it took the 622 pins to 103 and setup to -80.9 ps with the new wires unmeasured, but once all nets were routed globally again it read -161.6 ps and 480 pins, against -103.1 ps and 479 pins for run r15's own global routing (run record r17).
- Routing: eight passes of detailed routing leave one violation (45,064, 8,063, 6,746, 348, 31, 5, 5, 1), a metal spacing on M2 between one signal net and the keep-out's routing obstruction at (112.70, 74.40 um), which gives one sign-off routing marker and no short (run r15).
- Clock transition: at TT 11 of 15,243 clock pins are over 50 ps, worst 56.0 ps at `u_input_zp.flit_data[122]` (run r15; 46.9 ps at worst in run r14, 51.1 ps in run r13). SS and FF pass. The tree's settings are the same in the three runs.
- Clock: 77.6 um of the trunk's wiring lies on M2 to M4 beyond pin access on 54 nets, in the stacks up from the buffers' pins (run r15); the hook after global routing takes the long legs up to M5 and M6. The trunk's bad-input case cannot be judged while its check fails on the good database.
- Gate-level simulation fails in `+test=core_reset` on both netlists, in the core reset that runs with `scan_mode` at 1 (the synchronisers bypassed), while the RTL passes. A copy of the bench with prints, built on the synthesized netlist with sign-off's own Verilator command, shows the simulation breaking the netlist's own equation: the bypass term `scan_mode & ~rst_n` reads 0 for the 20 cycles checked while its inputs read 1 and 0 (run r11). Signoff 1.6d gives the same failure (runs r11, r13, r14 and r15, and again on both netlists of run r15 when the tool asked for 'tool:' rows to be tried again). The rows therefore start with 'tool:', and `make reset-bypass-sim` stands in: a four-state Icarus run of the netlist (with `CHECK_NETLIST=6_final.v` the final one) in which the seven ready pins fall after the first clk edge of a core reset with `scan_mode` at 0 and at 1. It passed on both netlists of run r11 and fails on a copy with the bypass term tied to 0 (`tests/cases/reset_bypass_broken.sh`). It runs without gate delays.
- Run r14 rebuilt the design in an empty build folder with `make synth`, `floorplan`, `place` and `cts`, and the routing steps through the flow's own targets as `make route` calls them; run r15 ran the same flow steps through the flow's own targets in a build folder of its own. `make signoff` itself has not been run from an empty build folder to the end.
- The design is larger than planned: 113,531 cells after synthesis of the current RTL (run r19; 113,936 in run r15) against about 50,000 planned (the locked limits allow 1.5 times their setting of 100,000). The per-slot arrays of the buffer managers hold most of it (run r01).
- Coverage misses only the saturation of the 16-bit error counters (65,535 events, too long for the bench) and of the pending-credit counts, which one flit per cycle cannot reach.
- Two mutants survive the bench, one in each draw (29 of 30 and 19 of 20 caught), on the allocator of commit 1ebf370 and again, the same two, on the RTL of commits 4f07a0d and a20d368. That allocator left four survivors, and two more tests in the congestion run kill two of them. One holds class 1 of Y+ for a packet on Y- VC 0 whose input reads no other head while it waits, and checks that one-flit rivals with room wait behind it. The other holds a one-flit packet on every VC of every input while the input streams one-flit packets on its next VC, and checks that the stream goes on in the cycle after the held grant. The two survivors cannot be seen at the pins, as a probe of all twelve runs shows. The class-free term for injection VC 2 in class 1 at the ejection output never matters, because every packet is ejected in class 0, so the ejection never holds class 1 (0 cycles). An append's write to the next pointer of a slot being read is always rewritten before it is read (up to 732 writes in the Z+ input, none read). The injection input's filler-read mutant that survived runs r13 and r14 is not among the mutants drawn for commit 1ebf370. Sign-off's equivalence step does not prove the two, so they stay listed.
- With a node coordinate at or beyond the ring size, which the registers accept as written, the reference model and the RTL route differently. The interface does not define routing for that case, and the bench avoids it.
- The buffer manager's Murphi model does not include the credit return or the filler data, and the link model leaves out the allocator's own timing (see the specification, section Model checking).
- `.ci/run` takes 31 to 99 minutes against the 20 aimed for, most of it in synthesis and global placement.
