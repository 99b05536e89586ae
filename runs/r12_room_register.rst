Room register in the allocator (not kept)
=========================================

Runs r09 and r10 showed the allocation loop starting at each output port's room register, which sits beside its port, and ending at the allocator's send and read registers. This trial moved the room register (two classes of three bits for each output) from the output port into the allocator, with the same three-way select by ``assign_valid`` and ``assign_class``. The output port then exports its three candidates (room with no grant, with a grant of the same class and with one of the other class) in place of the register. The loop copies of run r09 were applied as well, so that every register of the loop was the allocator's own.

A yosys proof held the whole ``quercus_rtr`` to commit b76a19d, with the kit's cells and the SRAM as black boxes and each moved register paired with the one it replaces. Every point was proven at two, three and four VCs (28,339, 30,884 and 32,556 points, 28.5 minutes). A copy with the room register's reset one below ``MAX_LENGTH`` failed it with 14 unproven points, as it should. The bench's twelve runs passed with unchanged figures (head latency 5 cycles, permutation 1.0, uniform 0.789).

The committed flow synthesized the change (112,648 cells, 16,997 um2, 15,334 flip-flops, 609 of them in the allocator) and placed it with 4 threads, in a build folder of its own::

    setup at slow corner: WNS -128.8 ps, TNS -7705.1 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -16.0 ps (ideal clocks)
    cells: 123707, 16181 um2 of cells, 3277 um2 of macros, 55.0% of the 35375 um2 core
    threshold voltages: RVT 70980, LVT 40769, SLVT 11958 (9.7% SLVT)

    u_allocator.room_length[31] -> u_allocator.input_busy[6]    1245.9 ps   -128.8 ps
    u_allocator.room_length[31] -> u_allocator.output_busy[6]   1238.0 ps   -125.0 ps
    u_allocator.room_length[31] -> u_allocator.read_valid[6]    1240.3 ps   -123.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (b76a19d)
     - r12 (room register moved)
   * - setup WNS, TNS after placement
     - -112.2 ps, -4.41 ns
     - -128.8 ps, -7.71 ns
   * - failing endpoints
     - 
     - 144
   * - cells after placement, utilization
     - 123,263, 54.9%
     - 123,707, 55.0%

The placer put each output's room bits beside the port logic that computes their 18 candidate bits (those of X+ at x 170 to 174 um, those of X- at 55 to 62 um), not beside the allocator. ``room_length[31]`` sits at (166.5, 91.0) and ``input_busy[6]`` at (119.3, 40.8), so the loop still crosses the die, and the copies add failing endpoints of their own. Where a register lives in the RTL does not decide where it is placed. The loop needs either its registers held together with the allocator's logic in placement (the region of run r07 made global placement diverge), or a second cycle, so that the ports' candidates and the allocator's grants are registered at both ends of the long wires.

The change was not kept. Its RTL, unit-test changes and proof script are not in the repository.
