Run r28: the clock nets' layer range in detailed routing, and useful skew after the tree (trials on run r26, not kept)
=====================================================================================================================

Both trials start from run r26's databases (commit 235f208 for every stage through the routed ECO stage) in folders of their own, while run r27 built the release from an empty build folder. Neither is called by ``make``.

Clock nets below M5: the router's layer range
---------------------------------------------

Why
~~~

Run r26's clock-layer report counts 76.17 um of wiring on M2 to M4 beyond pin access on 61 of 450 clock nets above the leaf buffers; 37.9 um of it lies on 28 nets from a leaf buffer to a row of the buffer managers' clock gates. Run r26's record proposed placing those gates a routing cell apart. The database shows that they already are: the routing cells are 0.57 um square, and the gates of ``clknet_leaf_3_clk_trunk_tap_12_net`` have their clock pins 1.5 to 3.5 um apart, each in a routing cell of its own. The net's guides after global routing carry M6 legs between the gates' cells, with a stack from M1 to M5 over each pin (``route.guide``), and still the detailed router joined the gates with 2.84 um of M2 and 1.93 um of M3 and no M5 or M6 at all. It leaves the guides where a lower layer is cheaper, so the guide lift of run r26 cannot keep these nets up, and neither would a wider spacing of the gates.

What was tried
~~~~~~~~~~~~~~

The router of this OpenROAD has no layer range per net: ``detailed_route -bottom_routing_layer`` stops with ``DRT-0509`` (the option is gone; ``set_routing_layers`` sets the range), and ``set_routing_layers`` takes one range for signal nets and one for clock nets. Each trial took the wires off the 61 nets of the report in a copy of run r26's routed ECO database (``5_4_eco.odb``) and routed them again with a scripted ``detailed_route``:

.. list-table::
   :header-rows: 1

   * - database
     - layer ranges
     - threads
     - outcome
   * - whole design, other wires kept
     - signal M5 to M7, clock M5 to M7
     - 4
     - stopped in its first pass: ``DRT-0255 Maze Route cannot find path of net clknet_0_u_output_ym.data_clk`` in the routing box at x 0 to 3.99 um, y 127.68 to 131.67 um
   * - whole design, other wires kept
     - signal M2 to M7, clock M5 to M7
     - 4
     - the router kept the other nets' wires (0 violations at 10%) but ran a whole first pass over the die: 16.4 GB after 3 min 18 s at 10%; stopped, not judged, since run r27's detailed routing needed the machine
   * - clock nets only (the 133,332 signal nets taken out)
     - signal M2 to M7, clock M5 to M7
     - 3
     - 27.9 GB after 10 min at 40% of the first pass; stopped, not judged, to run the next row in the time left before run r27's detailed routing
   * - clock nets only
     - signal M5 to M7, clock M5 to M7
     - 3
     - stopped at 20% of the first pass (6 min 30 s, 36.5 GB): ``DRT-0255`` on ``clknet_0_u_output_ym.data_clk``, ``clknet_1_1__leaf_clk_trunk_tap_1_net``, ``clknet_1_0__leaf_clk_trunk_tap_2_net``, ``clknet_0_u_output_xm.data_clk``, ``clknet_1_1__leaf_clk_trunk_tap_3_net`` and ``clknet_leaf_17_clk_trunk_tap_3_net``, most of them in the routing boxes at x 15.96 to 19.95 um

What it shows
~~~~~~~~~~~~~

With M5 as its lowest layer, the router finds no path from a cell pin on M1 up to M5 in some routing boxes, so it cannot build the stacks that the layer rule allows as pin access, even with no signal net in the way. A layer range that covers M2 to M4 is the only one that routes, and with it the router chooses the lower layers where they are cheaper. A whole pass of the router costs 16 to 37 GB on this design, even with only 61 nets to route, so any such step needs the machine to itself, as detailed routing does.

Left to try: routing the nets above the leaf buffers in a copy of the design in which every other net is special, so that the router sees only their wires and the other nets' wires as obstructions, with the stacks over the pins drawn first, and copying the result back before the signal nets are routed.

Useful skew after the tree
--------------------------

Why
~~~

Run r26's sign-off reads 39 failing endpoints (-49.5 ps). Read again on run r26's final database with the extracted wires at SS and the functional constraints, the paths that those registers start have this much setup slack, and their data inputs this much hold slack at FF (fast role derates):

.. list-table::
   :header-rows: 1

   * - registers
     - setup slack in (ps)
     - setup slack of the paths they start (ps)
     - hold slack at FF (ps)
   * - ``u_allocator.read_tail[0..6]``
     - -49.5 to -13.1
     - 716 to 848
     - 34.7 to 88.6
   * - ``u_allocator.send_tail[0..6]``
     - -42.1 to -12.2
     - 902 to 946
     - 64.3 to 91.5
   * - ``u_allocator.input_busy[0..4]``
     - -43.0 to -8.7
     - 128 to 212
     - 46.4 to 76.5
   * - ``u_output_*.grant_length``
     - -34.7 to -10.4
     - 194 to 338
     - 74.2 to 133.2
   * - ``u_allocator.read_valid``, ``read_head``, ``output_busy``, ``u_output_ej.room_length``
     - -32.8 to -0.9
     - -24.7 to +8.1
     -

The first four groups end the worst paths while the paths they start have room, and their capture clock arrives up to 65 ps before the launch clock (run record r26). A later clock at those registers gives the failing paths what the paths they start can spare. The last group lies inside the allocation loop on both sides and gains nothing from skew.

What was tried
~~~~~~~~~~~~~~

``flow/scripts/useful_skew.tcl`` (not called by ``make``; this first form is the file of commit 6c7e1d4) runs once the tree is built and timed, ahead of the setup repair. It takes every register whose data input fails setup and whose outputs keep at least 100 ps of setup slack, and moves it to a chain of three ``BUFx4f_ASAP7_75t_SL`` fed from the net that feeds its leaf buffer, one chain for each such net. Every net that drives a buffer thus stays a net between buffers, and only the chain's last net reaches registers. Tried first on run r26's tree database alone (SS, placement parasitics), it moved 48 registers onto 14 chains and their clock from 308.1 to 339.7 ps (``read_tail[1]``), and ``read_tail[1]`` from -57.3 to -27.9 ps of setup; ``send_tail[1]``, on a chain from another net, moved only 18 ps.

For the trial, the tree stage of a clone of commit c7e7f94 sourced the script from ``post_cts.tcl`` after the constraints are read, on run r26's placement, at 4 threads beside run r27:

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - run r26
     - useful skew
   * - registers moved, chains
     -
     - 52 on 14
   * - setup WNS / TNS after the bounded setup repair and hold repair
     - -35.71 ps / -1.065 ns
     - -29.43 ps / -0.595 ns
   * - clk insertion at the slow corner, skew
     - 248.9 to 305.8 ps, 56.9 ps
     - 248.9 to 310.4 ps, 61.4 ps
   * - hold at FF with its own derates
     - 8.9 ps
     - 8.9 ps
   * - instances named ``hold*`` in the tree database
     - 5,114
     - 5,147

Global routing then ran on that tree database with the flow's settings (4 threads, 27 min 38 s, no overflow, 1,179,941 um against 1,179,338 um for run r27):

.. list-table::
   :header-rows: 1

   * - global routing, global-route parasitics
     - run r27 (the same as r26)
     - useful skew
   * - WNS before the stage's repair
     - -152.5 ps (``u_allocator.input_busy[1]``)
     - -173.0 ps (``u_allocator.send_tail[1]``)
   * - after the bounded setup repair (400 moves)
     - -53.8 ps, end TNS -3.86 ns, 239 endpoints
     - -60.0 ps, end TNS -2.44 ns, 149 endpoints
   * - hold buffers of the stage, hold at FF
     - 466, 10.0 ps
     - 465, 10.0 ps
   * - clock legs lifted, nets above the leaf buffers
     - 12 legs (23.9 um) on 450 nets
     - 14 legs (25.6 um) on 478 nets

The skew took 37% off the total and 90 endpoints off the failing count at global routing, but the worst slack fell by 6.2 ps, onto ``send_tail[1]``, a register the script had moved. In the trial on run r26's tree database its chain had added only 18 ps, against 32 ps for ``read_tail[1]``; why its paths lost more than that at global routing was not traced. Not kept in that form.

Second form: chains sized to what each register asks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script as committed now asks, for each register, a later clock of its setup miss plus 10 ps, within the room of the paths it starts less 50 ps and never past the latest register clock of the tree as built (333.5 ps in the tree stage's session). Registers that ask for less than 15 ps stay; the others are grouped by their leaf's feeding net and by 15 ps steps of what they ask. Each chain starts at two buffers and grows by one at its head, after a fresh estimate of the wires, while one more buffer still fits under what its registers ask (at most six buffers, four rounds). On run r26's tree database alone it put 37 registers on 21 chains, whose clock moved by 3 to 57 ps, each within what it asked.

The same trial as above (tree stage and global routing on run r26's placement, 4 threads, beside run r27's sign-off), at 03:32:

.. list-table::
   :header-rows: 1

   * - stage
     - run r27 (the same as r26)
     - useful skew, fixed chains
     - useful skew, sized chains
   * - tree: registers moved, chains
     -
     - 52 on 14
     - 46 on 18 (17 chains grown in the first round, 2 in the second)
   * - tree: setup WNS / TNS after repair
     - -35.71 ps / -1.065 ns
     - -29.43 ps / -0.595 ns
     - -35.84 ps / -0.909 ns
   * - tree: clk insertion at the slow corner, skew
     - 248.9 to 305.8 ps, 56.9 ps
     - 248.9 to 310.4 ps, 61.4 ps
     - 248.9 to 306.5 ps, 57.6 ps
   * - global routing: WNS after the bounded setup repair
     - -53.8 ps
     - -60.0 ps
     - -45.7 ps
   * - global routing: end TNS, failing endpoints
     - -3.86 ns, 239
     - -2.44 ns, 149
     - -2.09 ns, 109
   * - global routing: hold buffers, hold at FF
     - 466, 10.0 ps
     - 465, 10.0 ps
     - 454, 10.0 ps
   * - overflow, wire length
     - 0, 1,179,338 um
     - 0, 1,179,941 um
     - 0, 1,179,624 um
   * - clock legs lifted on the nets above the leaf buffers
     - 12 legs (23.9 um) on 450 nets
     - 14 legs (25.6 um) on 478 nets
     - 24 legs (80.9 um) on 487 nets

The sized chains gain 8.1 ps of worst slack and 46% of the total at global routing over the release's flow; the worst endpoint is still ``send_tail[1]``, a moved register. They were not routed in detail, so their figure after extraction, their clock layers (37 new nets between buffers, with 57 um more of legs lifted to M5 and M6) and the own clock check (insertion and skew on the extracted wires) are not known. ``make`` does not call the script: the release stays as built. The next full build should source it from ``post_cts.tcl`` right after the constraints are read and judge it at sign-off.

Files
-----

``flow/scripts/useful_skew.tcl`` is in the repository and is not called by ``make``; the trial sourced it from ``flow/scripts/post_cts.tcl`` right after the constraints are read. The scripts of the routing trials took the wires off the nets listed in run r26's clock-layer report and called ``set_routing_layers`` and ``detailed_route`` as in the table; they are not kept.
