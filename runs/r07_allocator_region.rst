Allocator registers in a placement region (failed)
==================================================

Run r05 showed the allocation loop's read and send registers placed next to the ports they serve, so that the loop's wire crossed the die twice. This run (flow variant ``rtl6r``, the netlist and outline of r05) put the allocator's 483 registers in a group with a placement region just south-east of the keep-out, made in a trial hook after the floorplan, and placed the design again.

The first attempt gave the region 236 um2, the registers' 141 um2 at 60%. Global placement placed the region on its own and diverged after 19 minutes::

    [INFO GPL-0014] Region name: allocator.
    [INFO GPL-0015] Region area:                   236.021 um^2
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The second gave it 564 um2 (25%). The region's overflow stayed at 1.29 from the first iteration while its penalty grew, and the placer stopped after a minute and a half::

          530 |   1.2918 |  7.196070e+05 |   +0.00% |  2.36e+01 |  (allocator)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A region that holds only registers, whose logic lies outside it, does not suit the placer's separate placement of each region. The hook was not kept. What is left to try: a region that holds the allocator's logic too, which needs hierarchical names in synthesis (``SYNTH_HIERARCHICAL``), or a loop that tolerates the distance, for example with the read state for the input ports registered once more near each port, which costs one cycle of head latency (5 of the 7 allowed) and needs the buffer manager's model checked again. Neither was run.

No figures changed. The design of record stays at run r05.
