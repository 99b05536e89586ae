Input arbitration for both read cases
=====================================

In run r14 the worst paths after placement started at the allocator's read state (``read_head``, ``read_vc``, ``read_valid``), 204.4 ps short at worst, while paths from the allocator's send state were 80.3 ps short at worst (``send_head``). The registered grant decided which of each VC's two packets the input offered, whether a served VC was released and where the VC turn stood, all ahead of the input arbiter. Its wire then wandered across the die with the loop's logic: the worst path ran through cells at (122, 110), (83, 130), (134, 87), (176, 66), (140, 77) and (65, 57) um, and of its 1,322 ps about 310 ps were wire (the same netlist and placement gave +105.7 ps of worst slack with the wires left out).

Commit 1ebf370 arbitrates each input twice in parallel, once for the case that it read no head flit in the last cycle and once for the case that it did, and lets ``read_head`` pick one of the two offers after the input arbiters. The allocator is proven equal to that of commit b76a19d at two, three and four VCs (``make allocator-equiv``, 5,220, 6,148 and 7,118 points, 7 minutes), and a patch that keeps the VC turn on the VC just read leaves 252 points unproven. The bench's twelve runs pass with unchanged figures (head latency 5 cycles, permutation 1.0, uniform 0.789). Two of the mutants drawn for this RTL survived the bench and got tests (commit 07c0071).

The design was synthesized from commit 1ebf370 and placed with the committed flow in a build folder of its own, with the placement and the clock tree on 4 and 8 threads (both gave the same databases as 12 threads in run r14).

Placement
---------

Synthesis gave 113,936 cells and 17,158 um2 (112,278 and 16,957 um2 in run r14)::

    setup at slow corner: WNS -158.7 ps, TNS -10075.5 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -15.8 ps (ideal clocks)
    cells: 126119, 16472 um2 of cells, 3277 um2 of macros, 55.8% of the 35375 um2 core
    threshold voltages: RVT 71629, LVT 42057, SLVT 12433 (9.9% SLVT, the specification allows 32%)

The worst slack through each register of the loop, with placement wires:

.. list-table::
   :header-rows: 1

   * - start of the path
     - r14
     - r15
   * - ``u_allocator.read_head``
     - -204.4 ps
     - -76.2 ps
   * - ``u_allocator.read_vc``
     - -186.3 ps
     - -106.7 ps
   * - ``u_allocator.read_valid``
     - -169.1 ps
     - -112.8 ps
   * - ``u_allocator.send_head``
     - -80.3 ps
     - -131.8 ps
   * - worst of the design
     - -204.4 ps (``read_head[5]``)
     - -158.7 ps (``u_output_xm.partner_ready``)

The read state is off the worst paths. They now start at the output ports' registers that the allocator reads, the link ready (``partner_ready``, -158.7 ps) and the room (``room_length``, -127.5 ps at Z+), and at ``send_head``. Each of these sits beside its output port, so the loop still crosses the die twice. TNS grew by 1.9 ns. The placed target of about -60 ps is not met.

Clock tree and global routing
-----------------------------

The tree took 15 minutes on 8 threads. Its 200 setup moves took the worst slack from -199.1 to -77.6 ps, and hold repair put in 4,014 buffers::

    post_cts: clk at slow 14956 registers, insertion 250.6 to 300.0 ps (mean 277.9), skew 49.4 ps
    worst slack max -78.55
    tns max -6350.01
    worst slack min 8.58

Global routing took 41 minutes on 8 threads with no overflow (M2 64.3%, M3 54.4%). Its transition repair put in 1,246 buffers, and its 200 setup moves took the worst slack from -231.8 to -99.8 ps with global-route wires, 444 endpoints and 10.4 ns short of their requirement (run r14: -93.5 ps, 200 endpoints, 4.7 ns).

Detailed routing
----------------

Eight passes took 81 minutes on 12 threads and peaked at 42.9 GB, and left one violation, a metal spacing on M2 between the keep-out's obstruction and ``net53734`` at (112.70, 74.39 um)::

    [INFO DRT-0199]   Number of violations = 45064.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    Total wire length = 998628 um.

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - r14
     - 41,766
     - 7,626
     - 5,983
     - 273
     - 22
     - 5
     - 2
     - 2
   * - r15
     - 45,064
     - 8,063
     - 6,746
     - 348
     - 31
     - 5
     - 5
     - 1

Finishing and sign-off
----------------------

Finishing took 8 minutes, and its report gave 2.09% of drop on VDD. The whole ``signoff run`` (commit a99e580 with run r14's pending list, on the database of this run, 11 cores, 45 minutes, ``--record``) ended::

    SIGNOFF FAIL quercus_rtr (not signed off): 22 passed; failed: routing, lvs, clocks; open: gatesim, slack, electrical
    fail setup/func/SS: -0.12533 ns (at least 0), u_allocator.send_class[4]$_SDFFE_PP0N_/QN to u_allocator.send_tail[4]$_SDFF_PP0_/D; 380 of 32518 endpoints miss, by 10.83 ns in all
    fail slew/func/TT: 56.047 ps (at most 50), u_input_zp.flit_data[122]$_SDFF_PP0_/CLK; 11 of 15243 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup at SS, endpoints, in all
     - -121.2 ps, 159, 5.63 ns
     - -125.3 ps, 380, 10.83 ns
   * - hold, worst (FF)
     - +4.4 ps
     - +3.6 ps
   * - pins over the transition limit, SS / TT / FF
     - 576 / 151 / 93
     - 622 / 212 / 121
   * - clock pins over 50 ps at TT
     - 0 (46.9 ps)
     - 11 (56.0 ps)
   * - router violations, LVS shorts
     - 2, 1
     - 1, 0
   * - static drop, VDD / VSS
     - 2.30% / 1.67%
     - 1.94% / 1.55%
   * - power on the uniform workload
     - 153.4 mW
     - 154.1 mW
   * - cell area after routing
     - 17,410 um2
     - 17,725 um2

LVS and routing failed on their shorts rows of run r14, which this run no longer needed, and clocks on the transition at TT, which the pending list did not hold. Bench, coverage (99.6% of lines, 99.2% of branches), mutants (29 of 30 and 19 of 20 caught), equivalence, crossings, DRC (0 markers on the 75 windows it ran), drop and power passed. The own checks (``make own-checks`` on this database) passed the layout, clock, scan-shift and four-state checks (clk skew 72.6 ps, insertion 338.8 ps at the latest) and failed on the trunk's wiring below M5 (77.6 um on 54 nets).

Taking the read state off the front of the input arbiters moved the placed worst slack by 46 ps, but after the tree's and global routing's repair the loop's other registers, which sit beside the output ports, limit the design as much as before, and with more endpoints. The change is kept because it removes one of the loop's limits, and the send state can be taken off the front of the output arbiters in the same way.
