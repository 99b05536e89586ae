Run r23: repair of run r22's routed database against its extracted wires
=========================================================================

Run r23 takes run r22's filled, routed database (RTL of commit a20d368) through a new repair stage, ``flow/scripts/eco.tcl``, in a flow variant of its own (``eco``) beside it, then through finishing and the whole sign-off. It was worse than run r22 and is not kept: the script is in the repository and make does not call it.

Why
---

Run r22 missed setup by -84.3 ps on 168 endpoints and transition on 352 pins at SS. The flow repairs for the last time after global routing, against global routing's parasitics (-63.2 ps read there), and nothing repairs after detailed routing. The repair of run r17 (``routed_repair.tcl``) measured the extracted wires but then routed every net globally again, and lost more than it gained. This stage keeps every wire that it does not have to change.

The stage
---------

``extract.tcl`` extracts the routed database with the kit's rules in a session of its own (under 2 minutes); read with the flow's constraints, those wires give sign-off's figures (352 pins, -84.3 ps, -3.8 ns). ``eco.tcl`` then, in the global router's incremental mode, repairs transitions, setup for 200 moves and hold against those wires, places the new and resized cells with every other cell held, takes the wires off each net that has a changed cell on it, routes those nets globally and in detail with the other wires kept, fills and writes the routed database again (12 threads)::

    eco: before repair, 352 pins over their transition limit, setup WNS -84.3 ps, TNS -3.8 ns, hold WNS -3.8 ps
    eco: after transition repair, 13 pins over their transition limit, setup WNS -121.1 ps, TNS -5.6 ns, hold WNS -27.7 ps
    eco: after setup repair, 13 pins over their transition limit, setup WNS -48.5 ps, TNS -1.7 ns, hold WNS -27.7 ps
    eco: after hold repair, 13 pins over their transition limit, setup WNS -48.5 ps, TNS -1.7 ns, hold WNS 10.0 ps
    eco: 2086 new, resized or moved cells; wires taken off 3497 of 4398 nets on them

The transition repair resized 465 cells and put 522 buffers on 613 nets; the setup repair made 744 resizes (694 threshold swaps) and 34 pin swaps; the hold repair put in 379 buffers. The figures after each repair take the new nets as having no wire, so they are optimistic. Detailed routing with the kept wires took 39 min and five passes (16,379 / 1,341 / 852 / 13 / 0) and peaked at 46.6 GB, nearly all of this machine's 47 GB; the whole stage took 50 min. Wire 992,090 um (run r22 978,548 um).

Sign-off
--------

The whole ``signoff run`` on the variant's results (``-D results=``, 11 cores, 34 min, without ``--record``): SIGNOFF FAIL, 25 passed (with the pending list restated from run r22); open slack, electrical and the gate-level 'tool:' rows; failed record, whose setup slack fell from the recorded -84.3 ps.

.. list-table::
   :header-rows: 1

   * - sign-off
     - run r22
     - run r23 (after the stage)
   * - setup, SS
     - -84.3 ps, 168 endpoints, 3.77 ns
     - -159.7 ps, 223 endpoints, 8.84 ns
   * - worst setup path
     - ``u_allocator.filling[23]`` to ``input_busy[3]``
     - ``u_allocator.output_ready[3]`` to ``u_output_zm.grant_length[0]``
   * - pins over 100 ps, SS / TT / FF
     - 352 / 55 / 18
     - 565 / 248 / 180
   * - worst transition, SS
     - 222.7 ps
     - 399.8 ps
   * - hold, FF
     - +2.2 ps
     - +10.2 ps
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power, VDD drop
     - 153.7 mW, 2.01%
     - 154.0 mW, 2.01%

Only hold gained. The worst transitions now lie behind buffers that the stage's transition repair put in (``wire75902/Y`` at 279.6 ps, ``load_slew75590/Y`` at 254.9 ps): the repair sized those buffers and the gates on the new nets while OpenROAD took the new nets as having no wire (EST-0027), and their routed wires are far heavier. This is the likely cause; it was not traced net by net. A next form of the stage would estimate the new nets' wires (global-route parasitics after the incremental global routing) and repair once more before detailed routing. It would also have to leave memory: detailed routing in the same session as the timing data peaked at 46.6 GB.
