Two flow trials on the allocation loop and on transitions (not kept)
====================================================================

Both trials were judged before detailed routing and neither was kept. Their scripts are not in the repository.

Placement weights without the unloaded ports
--------------------------------------------

Timing-driven global placement weights the nets whose slack is among the worst tenth, on a ramp from its maximum weight (1.9) at the worst slack to 1.0 at the tenth. In run r14 both timing passes reported the same worst slack::

    [INFO GPL-0106] Timing-driven: worst slack -4e-09

The resizer's slack list named fifteen APB write data bits that no register reads (``apb_pwdata[7]``, ``[13:15]`` and ``[21:31]``). Their nets have no loads, and the 4 ns input delay of the APB inputs is taken as their slack. With that as the worst slack, the weights of all other nets were squeezed between 1.0 and 1.18 in the second pass, where the worst of them had -122.6 ps (read from the placer's debug output on run r14's floorplan, first pass 1.0 to 1.08).

A hook before global placement took the input delay off the 31 unloaded inputs (the fifteen data bits and the sixteen scan inputs, which are stitched after global placement) for that step alone. The placer then reported a worst slack of 0 and -15.5 ps, so the full ramp applied. On the netlist of run r15 and its floorplan, placement came out worse::

    setup at slow corner: WNS -225.8 ps, TNS -12335.1 ps (aged derates, OCV, 35 ps uncertainty)

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (stock weights)
     - trial (full ramp)
   * - setup WNS, TNS after placement
     - -158.7 ps, -10.08 ns
     - -225.8 ps, -12.34 ns
   * - worst path
     - ``u_output_xm.partner_ready`` to ``u_allocator.send_tail[1]``
     - ``u_allocator.send_head[0]`` to ``u_allocator.read_tail[0]``

Weighting the nets that the placer's own estimate finds critical does not shorten the loop as it ends up after legalisation and repair. The unloaded ports still distort the ramp in the committed flow.

Transition repair after the repairs of global routing
-----------------------------------------------------

Run r14 left 431 pins over their transition limit after global routing, from the setup and hold repair that follow the flow's own transition repair. On run r14's global-route database, a second transition repair to the same margin, a hold repair after it and a global reroute of the changed nets gave, with global-route wires::

    grt_transition: after the flow's repairs, 431 pins over their transition limit, setup WNS -94.8 ps, hold WNS 6.3 ps
    grt_transition: after transition repair, 156 pins over their transition limit, setup WNS -122.9 ps, hold WNS -13.1 ps
    grt_transition: after hold repair, 237 pins over their transition limit, setup WNS -122.9 ps, hold WNS 10.0 ps

It cost 28 ps of setup and left 237 pins. The worst pins that it could not repair lie on nets of 86 to 149 um of guides along the north edge, between the Z ports' pins and their input and output buffers. A hold delay cell (HB4xp67) or an INVx1 drives each of them. The north SRAMs stand 3.24 um under the core's edge there, and the rows above them are blocked since run r14 (for the supply drop), so a port's buffer or a repair buffer cannot be placed near a pin above an SRAM. This was read from the diagnosis and not tested by moving the blockage.
