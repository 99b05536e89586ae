Run r17: repair against the extracted wires of run r15, and an allocator clock tap (trials, not kept)
=====================================================================================================

Both trials start from run r15's databases (commit 1ebf370) in build folders of their own, and both were judged before detailed routing. Neither was kept. The repair stage is in the repository (``flow/scripts/routed_repair.tcl``) and is not called by make; the clock-tap script is not.

Why
---

At sign-off, run r15 missed setup by -125.3 ps on 380 endpoints and transition on 622 pins at SS. Global routing's parasitics had read the same design at -99.8 ps after the flow's repair, 25 ps better than the extracted wires, and the transition misses come from the setup and hold repairs that follow global routing's transition repair, with nothing after them. The first trial repairs against the extracted wires themselves. The worst sign-off path (``u_allocator.send_class[4]`` to ``u_allocator.send_tail[4]``) lost 52.8 ps between its late launch clock (310.8 ps) and its early capture clock (255.5 ps), and clock reconvergence pessimism removal gave back 8.6 ps, because the two registers' clock paths part at the root buffer. The second trial puts the allocator's registers on a clock tap of their own.

Repair against the extracted wires
----------------------------------

``extract.tcl`` extracted run r15's filled, routed database with the kit's rules in a session of its own (1 min 14 s). Read with the flow's constraints, those wires give the same figures as sign-off. The repair session then repaired transitions, setup for 200 moves and hold against them (with the new nets' wires unknown, EST-0027), and placed the 2,517 new, resized and moved cells with the rest held::

    routed_repair: before repair, 622 pins over their transition limit, setup WNS -125.3 ps, TNS -10.8 ns, hold WNS 1.0 ps
    routed_repair: after transition repair, 103 pins over their transition limit, setup WNS -143.3 ps, TNS -11.9 ns, hold WNS -27.7 ps
    routed_repair: after setup repair, 103 pins over their transition limit, setup WNS -80.9 ps, TNS -5.4 ns, hold WNS -27.7 ps
    routed_repair: after hold repair, 103 pins over their transition limit, setup WNS -80.9 ps, TNS -5.4 ns, hold WNS 10.0 ps

The transition repair resized 413 cells and put 584 buffers on 799 nets.

The first attempt took the wires off every signal net and routed only the changed nets globally again, keeping the other nets' guides. The changed nets detoured round the kept ones: ``net76737`` (pins within 31.7 x 12.2 um) got 200 um of guides and ``net57771`` (20.2 x 11.1 um) 306 um. A diagnosis session on the result, with global-route parasitics and the flow's constraints, read -409.6 ps, TNS -193.9 ns and 844 pins over their transition limit, against -103.1 ps, -11.07 ns and 479 pins for run r15's own global-route database read the same way.

The second attempt, which the committed script does, routes the whole design globally again with the flow's layer adjustments and lifts the clock legs as after the routing stage (4 min 29 s, no overflow, 1,267,082 um against run r15's 1,224,033 um). With global-route parasitics, before any repair of that stage::

    routed_repair: with global routing's parasitics, 480 pins over their transition limit, setup WNS -161.6 ps, TNS -17.7 ns, hold WNS -25.9 ps

.. list-table::
   :header-rows: 1

   * - global-route parasitics, flow constraints
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - pins over 100 ps
   * - run r15, after the routing stage's repair
     - -103.1
     - -11.07
     - +2.0
     - 479
   * - repaired against extracted wires, changed nets routed again
     - -409.6
     - -193.9
     - +1.7
     - 844
   * - repaired against extracted wires, all nets routed again, no repair after
     - -161.6
     - -17.7
     - -25.9
     - 480

The repair's gains rest on the wires it measured, and the new wires that it made are not measured until the nets are routed again; routed again, they cost more than the repair gained. Global routing's own repair would follow in a real stage, but it works from the same optimistic parasitics as in run r15. Only one detailed routing fits a session on this machine (43 GB), and it went to run r18, so this result was not routed in detail.

Allocator clock tap
-------------------

``clock_trunk.tcl`` was changed to put the 483 allocator registers on a tap of their own at their mean position (136.0, 67.7 um), and to cluster the other 5,401 loads on the sixteen taps as before. The allocator's registers lie between x 52.2 and 193.2 um and y 36.3 and 107.9 um. The tree was built on run r15's placement (8 threads), with the flow's repair after it:

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - run r15
     - allocator tap
   * - WNS before repair
     - -199.1 ps
     - -226.0 ps
   * - WNS after 200 setup moves
     - -77.6 ps
     - -87.0 ps
   * - after hold repair
     - -78.6 ps, TNS -6.35 ns
     - -82.9 ps, TNS -7.60 ns
   * - hold buffers
     - 4,014
     - 4,443

Its worst path then ran from ``u_input_zp.flit_data[7]`` through a hold delay cell (107 ps) into ``u_allocator.send_tail[5]``, an input register on another tap. Most failing paths of the loop start or end outside the allocator, in the buffer managers and output ports, and those lost what the shared tap gave the allocator's own paths. Not kept.
