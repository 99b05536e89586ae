Run r20: the room register in the allocator (placed, not kept)
===============================================================

In run r19 the worst placed path started at the Z- output port's ``room_length`` register, which passed 250 ps of buffers before the allocator's logic. Run r20 tried the same treatment as for the link state and the filler flags: each output port hands its room, prepared three ways (no grant, a grant of the same class, a grant of the other class), to the allocator, which picks one with the grant at the end of its loop and holds it in a register of its own. The change was made on the RTL of commit a20d368 in a worktree of its own and is not in the repository.

Checks made before placement: the allocator with the seven output ports was proven equal to those of commit 1ebf370 at two VCs (26,507 points; the buffer manager proof, unchanged, 3,737); the allocator and output port unit tests passed at four VCs (the output port's test standing in a register for the allocator's); sign-off's lock, design, bench, coverage and mutants checks passed (29 of 30 and 19 of 20 mutants caught; the survivors are the class-free term and the append's next pointer of the earlier runs). The proofs at three and four VCs were stopped once the placement had decided.

Synthesis gave 113,295 cells and 17,074 um2. Placement with ``make place`` (6 threads) stopped at the target overflow (0.0991) after 1,046 iterations. With the loop diagnosis at the aged slow corner, ideal clocks::

    worst slack max -110.50
    tns max -4859.70
    worst   -110.5 u_allocator.room_length[*]$_SDFF_PP0_/QN
    worst    -94.4 u_allocator.room_length[*]$_SDFF_PP1_/QN
    worst    -51.1 u_allocator.output_ready[*]$_SDFF_PP0_/QN
    worst     -8.7 u_allocator.read_vc[*]$_SDFFE_PP0N_/QN

Against run r19 (-115.8 ps, -3.94 ns) the worst slack gained 5 ps and the total lost 0.9 ns. The room register now stands in the allocator, but every input's candidates read it, and its worst path still passes 250 ps of buffers and wire (two BUFx12f wire repeaters, an INVx6 and two placement buffers) before the first gate of the room test. The candidate logic beside every input reads the room, so that broadcast stays wherever the register stands. Run r12 found the same with the room register alone. Not kept.
