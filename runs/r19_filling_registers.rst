Run r19: the buffer managers' filler flags in allocator registers (placed, tree and global routing)
===================================================================================================

Run r19 takes the RTL of commit a20d368 through the committed flow in a build folder of its own: synthesis, floorplan and placement by ``make place`` (8 threads), the placement report by ``make place-report``, the clock tree by ``make cts`` (12 threads) and global routing through the flow's own target as ``make route`` calls it (8 threads). It was started from the RTL files of that commit before the commit was made; they are the same files.

The change
----------

In run r18 the worst placed path started at the X- buffer manager's ``filling`` register, at the west edge, and passed 165 ps of buffers before the allocator's second-record select. Commit a20d368 lets each buffer manager show its filler flags' next value and has the allocator register it, as commit 4f07a0d did for the link state. Every term of the next value comes from registers at the start of the cycle (the allocator's read registers, the append side and the manager's own state), so the new path into the allocator's copy is not part of the loop.

``tests/unit/allocation_core/equiv.sh`` now holds two proofs against commit 1ebf370: the allocator and the seven output ports, with the reference allocator fed from a register of the next flags (26,591, 29,479 and 32,129 points at two, three and four VCs), and the buffer manager with that register against the reference buffer manager (3,737, 3,844 and 3,889 points). ``make allocator-equiv`` ran all of them on this RTL in 32 minutes beside the flow, with the allocator's proof against the freeze and the first bad input (the core proof leaves 7 points unproven). A patch that drops the close term from the next flags leaves 4 points of the second proof unproven; it was run with the same script outside that make run, because the target gained this case after the run had started. Sign-off's lock, design, bench, coverage and mutants checks pass (29 of 30 and 19 of 20 mutants caught, the same two survivors). The unit tests of the allocator, output port, buffer manager and input port pass with the new ports.

Placement
---------

Synthesis gave 113,531 cells and 17,109 um2. Global placement stopped at the target overflow (0.0994) after 875 iterations. From ``make place-report`` and the loop diagnosis at the aged slow corner, ideal clocks::

    setup at slow corner: WNS -115.8 ps, TNS -3936.0 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -16.7 ps (ideal clocks)
    cells: 123512, 16207 um2 of cells, 3277 um2 of macros, 55.1% of the 35375 um2 core
    threshold voltages: RVT 71316, LVT 39777, SLVT 12419 (10.1% SLVT, the specification allows 32%)

.. list-table:: Worst placed slack by start register, over each endpoint's worst path within 60 ps of failing (``loop.tcl``)
   :header-rows: 1

   * - start
     - r15 (ps)
     - r18 (ps)
     - r19 (ps)
   * - ``u_output_*.room_length``
     - -127.5 (Z+)
     - -79.4 (Y+)
     - -115.8 (Z-)
   * - ``u_allocator.read_valid``
     - -6.1
     - -20.0
     - -92.1
   * - ``u_allocator.read_vc``
     - +35.9
     - +39.3
     - -40.1
   * - ``u_input_*.u_buffer_manager.filling``
     - -21.1 (Z-)
     - -130.9 (X-)
     - not among them (the allocator's copy: +59.6)

The worst path now runs from the Z- output's ``room_length`` register, which passes 250 ps of buffers before the allocator's logic, to ``u_allocator.output_busy[1]``. The utilization around the input ports is 45.6% to 59.9%, and the SRAM read to output register paths have at least 286.5 ps to spare. The path from the ``tx_ready`` pins into the allocator's link-state registers has 268.1 ps to spare. The placed target (about -60 ps) is still missed, by 56 ps.

Clock tree
----------

After the tree and the flow's repair (placement parasitics)::

    before repair -176.4 ps (r18 -192.1, r15 -199.1), after 200 setup moves -83.4 ps
    worst slack max -63.82, tns max -3830.82, worst slack min 7.26 (r18 -75.06, -10422.58, 9.66; r15 -78.55, -6351, 8.58)
    post_cts: clk at slow 14963 registers, insertion 244.6 to 294.9 ps (mean 273.4), skew 50.3 ps

The hold repair put in 6,682 buffers.

Global routing
--------------

Through the flow's own target (8 threads, 27 min 46 s). The first route took 12 extra iterations to clear its overflow and 1,199,212 um. The transition repair found 1,222 pins and put in 1,560 buffers on 968 nets; the setup repair took -256.4 ps (r15 -231.8) to -111.4 ps (r15 -99.8), and the hold repair put in 210 buffers. Read afterwards with the diagnosis script of run r17 (flow constraints, global-route parasitics)::

    r19: worst slack max -472.03, tns max -24995.21, worst slack min 8.92, slew violations 963
    r18: worst slack max -829.83, tns max -100144.01, worst slack min 1.00, slew violations 2023
    r15: worst slack max -103.07, tns max -11067.63, worst slack min 2.04, slew violations 479

The worst path now runs from the Z+ output's ``tx_data[79]`` register to its pin: the register drives 40.9 fF and an INVx1 on the way drives 27.9 fF. The repair's last reroutes left detours round the Z+ tile again, fewer than in run r18:

.. list-table::
   :header-rows: 1

   * - global-route database
     - nets more than 40 um beyond their half-perimeter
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
   * - r19
     - 735
     - 75,479 um
     - 314 um
     - 340

Of the 344 detoured nets whose pins centre in x 120 to 170 um above y 120 um, 319 have pins on both sides of the Z+ input's upper SRAM (west of x 143.9 and east of x 152.2 um): they cross that SRAM, where M1 to M4 are blocked and the SRAM's own M5 straps lie, between the channel and the Z+ transmit pins and their registers east of it. Their cells are mostly the flat logic and buffers, with 103 pins on the Z+ input's registers and 90 on the Z+ output's. Two placements of the new RTL have now crowded that crossing where run r15's did not, so it is not taken as chance. The design was not routed in detail: the crossing needs room first (the Z+ transmit pins kept off the span above the upper SRAM, or more tracks over it), and a detailed routing and sign-off would not have ended within this session.
