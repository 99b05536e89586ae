Integration notes
=================

``quercus_rtr`` is delivered as one hard block with 14 SRAM macros inside. Its outline is about 167 x 129 um, with a hole for the chip's aging and temperature monitor. The outline is provisional until RTL freeze, so take the final size and every pin position from the hand-off LEF. Signals use M1 to M7 inside the block, and power comes in on M9. The pins and registers are described in the interface description, and the design in the specification. These notes cover what you need to place the block in the chip and drive it.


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

The receive and transmit bundles of each direction sit together, in bit order. Every flit, credit and APB pin is registered inside the block, so an input goes straight to a flip-flop and an output comes straight from one. The block's constraints assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 10 fF. If your wire to a pin is longer than that load allows, place a buffer near the pin.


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


Resets
------

``rst_n`` resets the core on ``clk`` and ``presetn`` resets the APB registers on ``pclk``. Each is asserted asynchronously and released through a synchroniser inside the block. Every other register resets synchronously, so keep each clock running while its reset is low and for a few cycles after release. Hold each reset low for at least two cycles of its own clock.

You can assert either reset alone at any time. The interface description, section Resets and start-up, gives what each does at the pins. In short:

- A core reset alone discards the packets inside the router, sets its credit counts to 0 and returns no credits. No input accepts a flit and no output sends one until the core is ready again.
- An APB reset alone returns the registers to their reset values, while the core goes on routing with its copy of the old values.

A core reset of one router leaves the credit counts on both sides of its links wrong. Its partners wait for credits of discarded flits that never come, and the credits that they return for flits they still hold are counted here as ``CREDIT`` errors. **Reset the two ends of every link together.** Every router shares links with six others, so in practice you reset the routers of the whole machine together.


Configuration after reset
-------------------------

After both resets, configure the router before any node injects a packet:

1. Write ``NODE`` with the node's coordinates.
2. Write ``SIZE`` and ``DATELINE``, if your machine's values differ from the reset values.
3. Write the ``LIMIT`` of each output whose downstream buffer differs from the reset limits.
4. Read ``STATUS`` until ``copy_busy`` is 0 and ``core_ready`` is 1.

A node must not inject until all routers in the machine read ``core_ready`` 1 with their configuration copied. A router with the reset coordinates routes to the wrong node, and a flit that reaches a router before it is ready is dropped without a credit.

Each write copies the whole register set to the core. After an APB reset alone, the first write therefore gives the core the reset values of every register that you have not yet rewritten. Rewrite ``NODE`` first, because the other reset values are those of the 8 x 8 x 16 machine. If your machine uses other sizes, datelines or limits, stop traffic through the router until ``copy_busy`` reads 0 after the last write, or reset the core with it.


Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are straps of its M8 and M9 mesh brought out on M9. Connect your grid to all of them.

The block keeps its own static drop within 2.5% of the supply on each rail, measured from its M9 pins at the typical corner with every SRAM counted at 3 mW (an estimate, from the SRAM's typical-only view). Your grid's drop to those pins adds to it. Your chip's drop budget must therefore leave room for the block's 2.5% (for example, with a total of 5%, your grid may drop at most 2.5% to the block).


Monitor keep-out
----------------

The block leaves a hole for the chip's aging and temperature monitor. It is about 40 x 32 um, 6% of the outline, centred 40% from the west edge and 55% up, which is near (67, 71) um from the lower left corner of the core on the provisional outline. The hand-off LEF gives the exact rectangle.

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
