Run r19: the buffer managers' filler flags in allocator registers (placed, tree and global routing)
===================================================================================================

Run r19 takes the RTL of commit a20d368 through the committed flow in a build folder of its own: synthesis, floorplan and placement by ``make place`` (8 threads), the placement report by ``make place-report``, the clock tree by ``make cts`` (12 threads) and global routing through the flow's own target as ``make route`` calls it (8 threads). It was started from the RTL files of that commit before the commit was made; they are the same files.

The change
----------

In run r18 the worst placed path started at the X- buffer manager's ``filling`` register, at the west edge, and passed 165 ps of buffers before the allocator's second-record select. Commit a20d368 lets each buffer manager show its filler flags' next value and has the allocator register it, as commit 4f07a0d did for the link state. Every term of the next value comes from registers at the start of the cycle (the allocator's read registers, the append side and the manager's own state), so the new path into the allocator's copy is not part of the loop.

``tests/unit/allocation_core/equiv.sh`` now holds two proofs against commit 1ebf370: the allocator and the seven output ports, with the reference allocator fed from a register of the next flags (26,591 points at two VCs), and the buffer manager with that register against the reference buffer manager (3,737 points at two VCs). A patch that drops the close term from the next flags leaves 4 points of the second proof unproven. Sign-off's lock, design, bench, coverage and mutants checks pass (29 of 30 and 19 of 20 mutants caught, the same two survivors). The unit tests of the allocator, output port, buffer manager and input port pass with the new ports.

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
