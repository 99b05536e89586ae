Integration notes
=================

``quercus_rtr`` is delivered as one hard block with 14 SRAM macros inside. Its die is 216.594 x 167.13 um, fixed at RTL freeze, with a hole for the chip's aging and temperature monitor. Take every pin position from the hand-off LEF. Signals use M1 to M7 inside the block, and power comes in on M9. The pins and registers are described in the interface description, and the design in the specification. These notes cover what you need to place the block in the chip and drive it.


Pins and sides
--------------

The pins follow the torus, so that each link leaves the block on the side of its neighbour.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``xm_*``, ``ym_*``
   * - east
     - ``xp_*``, ``yp_*``
   * - north
     - ``zp_*``, ``zm_*``
   * - south
     - ``inj_*``, ``ej_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The receive and transmit bundles of each direction sit together, in bit order, with each bundle's ready pin beside its credit pins. Every flit, credit, ready and APB pin is registered inside the block, so an input goes straight to a flip-flop and an output comes straight from one. The block's constraints assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 10 fF. If your wire to a pin is longer than that load allows, place a buffer near the pin.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - relation
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - asynchronous to ``pclk``
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``

Both clocks enter on the south edge. The ``clk`` tree has an insertion delay of at most 350 ps and a skew of at most 80 ps inside the block, and the hand-off Liberty carries the measured insertion delay. Every crossing between the two clocks is synchronised inside the block, so you need no phase relation between them.


Port timing
-----------

The budgets below count from the mean clock arrival at the registers inside the block, not from the clock pin. The outside share is what your logic and wiring may use, and the block uses the rest.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input delay, min and max
     - output delay, min and max
   * - ``xp_*``, ``xm_*``, ``yp_*``, ``ym_*``, ``zp_*``, ``zm_*``
     - ``clk``
     - 0 and 590 ps
     - 0 and 590 ps
   * - ``inj_*``, ``ej_*``
     - ``clk``
     - 0 and 470 ps
     - 0 and 470 ps
   * - ``apb_*``
     - ``pclk``
     - 0 and 4.0 ns
     - 0 and 4.0 ns
   * - ``rst_n``, ``presetn``, scan pins, and every pin in shift mode
     - the pin's own clock
     - 0 and 40% of the period
     - 0 and 40% of the period

The setup uncertainty is 35 ps and the hold uncertainty 8 ps. The budgets hold at the aged slow corner and at the fast corner.

Because the budgets count from the block's mean register arrival, the registers of your chip that talk to the router must be clocked in step with that arrival. Balance your tree to the insertion delay of the block. The minimum delays are 0. Data that you drive into the block must not change before that mean arrival, and the block's outputs can change one clock-to-output after it, so your capturing registers must meet hold against that.


Link ready
----------

Each link carries a ready signal in each direction, so that neither end sends before the other accepts flits. Connect the pins as below. A router's ``rx_ready`` pin of one direction goes to the ``tx_ready`` pin of the opposite direction on the neighbour, as the credit pins do.

.. list-table::
   :header-rows: 1

   * - this router's pin
     - connect to
   * - ``xp_tx_ready`` (in)
     - ``xm_rx_ready`` of the X+ neighbour
   * - ``xp_rx_ready`` (out)
     - ``xm_tx_ready`` of the X+ neighbour
   * - ``xm_tx_ready``, ``xm_rx_ready``
     - ``xp_rx_ready`` and ``xp_tx_ready`` of the X- neighbour
   * - ``yp_*``, ``ym_*``, ``zp_*``, ``zm_*``
     - likewise, for the Y and Z neighbours
   * - ``ej_ready`` (in)
     - the node, 1 in every cycle in which its ejection buffer accepts flits
   * - ``inj_ready`` (out)
     - the node, which may inject only in cycles in which it reads 1

An input's ready pin is 1 from the cycle after the core holds its first copy of the configuration until the next core reset. A flit offered while it reads 0 is dropped without a credit. While the ready that an output receives is 0, the output starts no packet, holds its credit counts at 0 and ignores credits. A packet that waits leaves 4 cycles after the ready rises.

If your node lowers ``ej_ready``, it must keep it low for at least 4 cycles. After raising it, the node must drop the flits that arrive on each VC before the first head, and it may return a credit for each of them only within 4 cycles. The rest of a packet that was leaving when the ready fell can arrive then. A neighbouring Quercus-RTR does both by itself.

The ready pins sit under the same port budgets as the flit pins of their bundle.


Resets
------

``rst_n`` resets the core on ``clk`` and ``presetn`` resets the APB registers on ``pclk``. Each is asserted asynchronously and released through a synchroniser inside the block. Every other register resets synchronously, so keep each clock running while its reset is low and for a few cycles after release. Hold each reset low for at least two cycles of its own clock.

You can assert either reset alone at any time. The interface description, section Resets and start-up, gives what each does at the pins. In short:

- A core reset alone discards the packets inside the router, sets its credit counts to 0 and returns no credits. Its ready pins fall, and no input accepts a flit and no output sends one until the core is ready again.
- An APB reset alone returns the registers to their reset values, while the core goes on routing with its copy of the old values until the next ``COMMIT``.

When one router resets alone, its partners see its ready pins fall, so they hold their counts for it at 0 and wait until it is ready again. The router that reset has lost the counts of the flits that its partners still hold, and the credits that they return for them are counted there as ``CREDIT`` errors, while it can overfill those buffers. **Reset the two ends of every link together.** Every router shares links with six others, so in practice you reset the routers of the whole machine together.


Configuration after reset
-------------------------

Writes to ``NODE``, ``SIZE``, ``DATELINE`` and ``LIMIT`` change only the APB registers. The core takes them all at once when you write 1 to ``COMMIT``, and it also takes them by itself when it leaves reset. After both resets, configure the router before any node injects a packet:

1. Write ``NODE`` with the node's coordinates.
2. Write ``SIZE`` and ``DATELINE``, if your machine's values differ from the reset values.
3. Write the ``LIMIT`` of each output whose downstream buffer differs from the reset limits.
4. Write ``COMMIT`` with bit 0 set.
5. Read ``STATUS`` until ``copy_busy`` is 0 and ``core_ready`` is 1.

The ready pins keep each link safe, but they do not show whether a router has your configuration. A router that comes up with the reset coordinates routes to the wrong node, so a node must not inject until all routers in the machine have committed their configuration. The copy that the core takes by itself carries the registers as they stood when that copy started, which can be long before the core leaves reset, so write ``COMMIT`` after your configuration in every case.

After an APB reset alone, the core goes on routing with its old configuration. Write every register that your machine sets, in any order, and then write ``COMMIT``. Traffic can go on meanwhile, because the core sees the new values only together.


Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are straps of its M8 and M9 mesh brought out on M9. Connect your grid to all of them.

The block keeps its own static drop within 2.5% of the supply on each rail, measured from its M9 pins at the typical corner with every SRAM counted at 3 mW (an estimate, from the SRAM's typical-only view). Your grid's drop to those pins adds to it. Your chip's drop budget must therefore leave room for the block's 2.5% (for example, with a total of 5%, your grid may drop at most 2.5% to the block).


Monitor keep-out
----------------

The block leaves a hole for the chip's aging and temperature monitor. It is about 52 x 42 um, 6% of the outline, centred 40% from the west edge and 55% up, which is near (86, 91) um from the lower left corner of the die on the current outline. The hand-off LEF gives the exact rectangle.

Inside the hole the block places no cells and routes nothing on M1 to M4, so the monitor and its own wiring can use those layers. Over the hole, M5 to M7 carry the block's flit buses and clock trunks, and M8 and M9 carry its power mesh. The block's rails on M1 and M2 stop at the edge of the hole.

The monitor's signals and supply have no way out of the hole yet (the design review, row R14). Tell the block's team which pins and layers the monitor needs, so that tracks, pins or supply connections can be set aside for them.


Test mode
---------

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - scan shift
     - scan capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - unused
     - chains on ``clk``
     - unused
   * - ``scan_in[15]``, ``scan_out[15]``
     - unused
     - chain on ``pclk``
     - unused

When ``scan_mode`` is 1 the reset synchronisers are bypassed, so ``rst_n`` and ``presetn`` drive the resets directly from your tester. While ``scan_en`` is 1 every clock gate is open. Shift both clocks at 10 ns. The fifteen ``clk`` chains hold about 650 flip-flops each and the ``pclk`` chain about 200, on the estimate. The chains are stitched in the layout, so ``scan_out`` reads 0 in RTL simulation.


Hand-off views
--------------

``make handoff`` builds the views below from the routed block and writes it under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the layout, for the chip's GDS merge and checks
   * - LEF
     - the abstract with pins, obstructions and the monitor hole, for placement and routing
   * - Liberty
     - the timing model at the aged slow and the fast corner, with the clock insertion delay in its arcs
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - one file for each mode (``func`` and ``shift``), with the derates
   * - technology script
     - the derates, the transition limits and the clock layer rule, written from the installed PDK
   * - clock-layer report
     - the clock wire length on each layer, showing no trunk wiring below M5 beyond pin access

The Liberty figures of the SRAM paths rest on the macro's typical-only view and are estimates. A description of the scan chains for test pattern generation is not among the views yet.
