Run r24: hold derates, late transition repair and threshold swaps, tried on run r22's databases
==============================================================================================

Run r24 tries three changes of the flow on the databases of run r22 (RTL of commit a20d368), each in a flow variant of its own beside r22's build folder, before they go into a full run: the hold repair with each corner's own clock derate, a transition repair after the hold repair, and threshold swaps on the routed database against its extracted wires. The first and the third are kept; the second is not.

Hold repair at the fast corner's clock derate
---------------------------------------------

The flow loads the slow and fast corners in one session, and OpenSTA keeps one set of derates for both, the aged slow one (late cell derate 1.113). Sign-off times the fast corner with 1.05. At the fast corner the flow's hold repair therefore saw each capture clock 6% later than sign-off does, and put in hold buffers that sign-off does not need. ``flow/scripts/hold_repair.tcl`` sets the late derate of clock paths to the fast corner's value for the hold repair alone, after the tree and after global routing, and then restores the aged set. Data paths keep the aged derate, because the hold repair keeps the setup slack that it sees.

The clock tree stage was run again on r22's placement (variants ``e1``, every path at the fast set, and ``e1b``, clock paths only, 4 threads). Both gave the same hold repair, since hold reads only the clock paths' late derate::

    r22:  [INFO RSZ-0046] Found 6476 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 6812 hold buffers.
    e1b:  [INFO RSZ-0046] Found 5301 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 5261 hold buffers.
          post_cts: hold at the fast corner with its own derates, worst slack 5.9 ps
          post_cts: hold at the slow corner with its own derates, worst slack 17.2 ps

Transition repair after the hold repair
---------------------------------------

At sign-off, run r22's worst transitions sat on the nets between input ports' hold buffers and the port buffers (``hold67974/Y`` and ``input1521/A``, 222 ps), which the hold repair after global routing had put in after the last transition repair. Both variants above ran ``repair_design`` after the hold repair. It found 138 pins over the limit, resized 5 cells and put 91 buffers on 133 nets, and the worst setup slack after the tree fell from r22's -35.1 ps to -101.5 ps (TNS -0.79 to -2.37 ns). The setup repair before it was identical to r22's (-34.1 ps at its end), so the loss comes from the slew buffers, which went on nets that the setup repair had just buffered for speed. This repair is not kept; the swaps below mend transitions without new cells.

Threshold swaps on the routed database
--------------------------------------

A threshold swap keeps a cell's outline and pins, since the kit's R, L and SL cells differ only in their threshold layers, so the routed wires and their extraction stay exact. ``flow/scripts/route_eco.tcl`` reads the routed database with the extracted wires, swaps thresholds on the failing setup paths (``repair_timing`` with only its threshold move), then swaps the drivers of nets over their transition limit to SLVT where the driver has 20 ps of hold slack at the fast corner, and checks that nothing else changed.

The extraction must match sign-off's. The technology LEF gives the cut layers no resistance, and sign-off sets the platform's via resistance before it extracts. ``flow/scripts/extract.tcl`` now does the same, and its SPEF of r22's final database is byte for byte sign-off's, but for the date line. Read with the flow's constraints, it gives sign-off's figures.

On r22's final database with sign-off's extraction (variant ``e2``, 4 threads, beside other runs)::

    route_eco: before the swaps: setup WNS -84.3 ps, TNS -3.767 ns, 352 pins over their transition limit
    route_eco: before the swaps: hold at the fast corner with its own derates, worst slack 2.2 ps
    route_eco: before the swaps: hold at the slow corner with its own derates, worst slack 23.1 ps
    [INFO RSZ-0051] Resized 564 instances: 0 up, 0 up match, 0 down, 564 VT
    route_eco: after the setup swaps: setup WNS -42.4 ps, TNS -0.843 ns, 352 pins over their transition limit
    route_eco: after the setup swaps: hold at the fast corner with its own derates, worst slack 2.2 ps
    route_eco: after the setup swaps: hold at the slow corner with its own derates, worst slack 19.2 ps

The swaps took about 30 minutes. The first form of the script crashed at the first swap in the global router's callback (``grt::GlobalRouter::addDirtyNet``), because no global routing was open; it now opens the incremental mode first. The transition part of that form stopped on a name lookup, and was run again with the lookup mended and one iteration of setup swaps (``repair_timing -max_iterations 1``). That made 608 setup swaps and reached only -63.3 ps, against -42.4 ps with 150 iterations, which the flow now uses. The transition swaps then took the pins over the limit from 352 to 92 and left hold where it was::

    route_eco: transition round 1, 148 drivers swapped to SLVT, 20 pins or drivers left as they are
    route_eco: transition round 2, 0 drivers swapped to SLVT, 43 pins or drivers left as they are
    route_eco: after the transition swaps: setup WNS -63.3 ps, TNS -1.657 ns, 92 pins over their transition limit
    route_eco: after the transition swaps: hold at the fast corner with its own derates, worst slack 2.2 ps
    route_eco: after the transition swaps: hold at the slow corner with its own derates, worst slack 22.1 ps
    route_eco: 756 cells swapped, SLVT 13.7% of 132758 core cells

.. list-table::
   :header-rows: 1

   * - r22's routed database
     - before
     - after 564 threshold swaps
   * - setup, SS
     - -84.3 ps, 168 endpoints, 3.77 ns
     - -42.4 ps, 48 endpoints, 0.84 ns
   * - hold, FF / SS, each with its own derates
     - +2.2 / +23.1 ps
     - +2.2 / +19.2 ps
   * - pins over the transition limit, SS
     - 352
     - 92 (after 608 setup swaps of one iteration and 148 driver swaps)

Not checked
-----------

The swapped database was not taken through sign-off here; the full run that follows does that. The hold repair's effect on setup and transitions after routing is seen only in that run.
