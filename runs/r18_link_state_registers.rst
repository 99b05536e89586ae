Run r18: the output ports' link state and the room holds in allocator registers (placed; routing stopped at global routing)
==========================================================================================================================

Run r18 takes commit 4f07a0d through the committed flow in a build folder of its own: synthesis, floorplan and the first three placement steps by ``make place`` (6 threads), the last two placement steps through the flow's own targets after make stopped on a log rename, the clock tree and global routing by ``make cts`` and ``make route`` (12 and 8 threads). Detailed routing was started and stopped after three minutes, because global routing had left the design far worse than run r15 (below). Nothing after global routing was run.

The change
----------

Run r15's placed design was limited by paths that start at registers the allocator reads at the start of its loop but that stand elsewhere: ``u_output_xm.partner_ready`` (-158.7 ps), the output ports' ``room_length`` (-127.5 ps) and the allocator's send state (-131.8 ps, the worst slack through ``send_head``, run record r15). The first two went through about 390 ps of buffers and wire from the output port at the die's edge before the loop's logic began. Commit 4f07a0d:

- lets each output port show its link state one cycle ahead (``link_ready_next``, from the next values of its own flip-flops and the ``tx_ready`` pin), and the allocator registers it, so the loop reads the link state from a flip-flop of the allocator's own;
- loads the allocator's hold register with the class granted in the same cycle already taken out, so that ``send_head`` and ``send_class`` no longer decode the holds at the start of the loop.

The allocator with the seven output ports is proven equal to those of commit 1ebf370 at two, three and four VCs (``tests/unit/allocation_core/equiv.sh``: 26,591, 29,479 and 32,129 points), and the proof fails on a patch that reads ``quiet`` in place of its next value (7 points unproven). Sign-off's lock, design, bench, coverage and mutants checks pass on it (29 of 30 and 19 of 20 mutants caught, the same two survivors as before). ``make allocator-equiv`` ran both proofs and both bad inputs in 50 minutes on a loaded machine.

Placement
---------

Synthesis gave 113,500 cells and 17,092 um2 (r15: 113,936 and 17,158). Global placement stopped at the target overflow (0.0996) after 959 iterations (r15: 1,485). From ``flow/scripts/place_report.tcl`` and the loop diagnosis at the aged slow corner, ideal clocks::

    setup at slow corner: WNS -130.9 ps, TNS -5856.1 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -16.4 ps (ideal clocks)
    cells: 124448, 16289 um2 of cells, 3277 um2 of macros, 55.3% of the 35375 um2 core
    threshold voltages: RVT 73157, LVT 40297, SLVT 10994 (8.8% SLVT, the specification allows 32%)

.. list-table:: Worst placed slack by start register, over each endpoint's worst path within 60 ps of failing (``loop.tcl``)
   :header-rows: 1

   * - start
     - r15 (ps)
     - r18 (ps)
   * - ``u_output_xm.partner_ready``
     - -158.7
     - not among them
   * - ``u_output_*.room_length``
     - -127.5 (Z+)
     - -79.4 (Y+)
   * - ``u_input_*.flit_data``
     - -93.5 (Y+)
     - +1.8 (Y-)
   * - ``u_input_*.u_buffer_manager.filling``
     - -21.1 (Z-)
     - -130.9 (X-)
   * - ``u_allocator.read_valid``
     - -6.1
     - -20.0
   * - ``u_allocator.send_head``, ``hold_active``
     - +42.2 (``send_head``)
     - +48.1 (``hold_active``)

The worst path now starts at the buffer manager's ``filling`` register in the X- input, at the west edge, and passes 165 ps of buffers before the allocator's second-record select (``take_second``). The path from the ``tx_ready`` pins into the new registers has 199 ps to spare. The placed target (about -60 ps) is still missed, by 71 ps.

Clock tree
----------

After the tree and the flow's repair (placement parasitics)::

    before repair -192.1 ps (r15 -199.1), after 200 setup moves -87.1 ps (r15 -77.6)
    worst slack max -75.06, tns max -10422.58, worst slack min 9.66 (r15 -78.55, -6351, 8.58)
    post_cts: clk at slow 14963 registers, insertion 244.3 to 311.9 ps (mean 283.9), skew 67.6 ps

The hold repair put in 6,646 buffers. The placed gain shrank to 3.5 ps of worst slack after the tree, and the total got worse.

Global routing
--------------

The stage's first global route was clean (11 extra iterations, no overflow, 1,211,452 um against r15's 1,224,033 um). Its transition repair then found 1,411 pins (r15: 1,106) and put in 1,596 buffers on 1,093 nets, and the incremental routes of the changed nets left setup at -530.1 ps before the setup repair, which took it to -372.5 ps in 200 moves (r15: -231.8 to -99.8 ps). Read afterwards with the same diagnosis script as run r17 (flow constraints, global-route parasitics)::

    r18: worst slack max -829.83, tns max -100144.01, worst slack min 1.00, slew violations 2023
    r15: worst slack max -103.07, tns max -11067.63, worst slack min 2.04, slew violations 479

The worst path runs inside the Z+ input's buffer manager, from ``g_next[6].pointer[4]`` to ``free_head[4]``: the register drives 57.5 fF and an INVx1 drives 64.8 fF. The inverter's net has its two pins within 22.7 x 4.3 um, at (141.4, 158.5) and (164.1, 162.8) um, on either side of the Z+ input's upper SRAM (x 143.9 to 152.2, y 133.9 to 161.9), and 543 um of guides that reach down to y 71 um at the keep-out and back.

Counting every signal net whose guides run more than 40 um beyond its half-perimeter:

.. list-table::
   :header-rows: 1

   * - global-route database
     - such nets
     - wire beyond half-perimeter
     - longest detour
     - nets in x 120 to 160, y 120 to 167 um
   * - r15
     - 508
     - 32,341 um
     - 151 um
     - 138
   * - r18
     - 1,152
     - 167,075 um
     - 570 um
     - 567

The detours gather round the Z+ tile: its two SRAMs stand 26 um apart under the north edge with their pins facing the channel between them, the Z+ receive pins lie above x 110.5 to 138.1 um and the transmit pins above x 140.3 to 168.0 um, the rows above both SRAMs are blocked, and the SRAMs' own grid puts M5 straps over them. The channel carries both SRAMs' pins, the input's flit register and part of the output's. In r15 it routed with 138 long detours there; in r18 the placement left more wiring across it, and the repair buffers for the first detours added more.

A trial routed the whole design globally again after the stage's repairs, in a session of its own on the stage's database, with the stage's layer adjustments, as a hook after global routing would. It needed all 30 of its extra iterations to reach no overflow, took 15 min 22 s and 1,369,278 um, and read -955.5 ps, TNS -1,707 ns, hold -275.6 ps and 2,406 pins over their transition limit. The repaired netlist does not fit the channel however it is routed. Not kept.

What it decided
---------------

The RTL change is kept: it removes the output ports' link state and the send state from the limits of the placed loop (placed WNS -158.7 to -130.9 ps, TNS -10.08 to -5.86 ns) and is proven equal. The routed figures of the design remain run r15's, on commit 1ebf370; commit 4f07a0d has not been routed. Before it can be, the Z+ channel needs room: the north tiles' SRAMs with their pins facing outward or a wider channel between them, or the pins above the blocked rows moved. The next RTL step on the loop is the same treatment for ``filling``: the buffer manager's next value of it depends only on the allocator's read registers and the input side, so the allocator can keep its own copy.
