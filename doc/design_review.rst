Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it and recomputing its budgets. Rows R1 to R10 are the findings of that review. Rows R11 to R16 were found later, while the specification, the pin contract and the integration notes were written. Rows R17 to R22 come from a second reading of the plan, after the RTL was written. Rows R23 and R24 were found after the RTL freeze. Each row gives the failing case, its severity, the fix and the test or run that covers it.

A fault is serious when the router loses or corrupts a packet, hangs, or misses a target of the specification. It is minor when only a figure or a setting of the plan was wrong. The testbench runs (``+test=...``), unit tests and Murphi models named below pass at this revision. The placement rows refer to run r03 of the run records. Rows R14 and R16 are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``NUM_VCS`` = 2 every injected packet is on VC 0. One-flit packets A, B and C are injected back to back for X+. In A's read cycle the only route record that the allocator sees is A's, so B is granted one cycle late and X+ carries 0.5 flit per cycle (L/(L+1) for packets of L flits).
     - serious
     - Each VC keeps the route records of its two oldest packets not yet granted in registers, so the next packet is granted in its predecessor's tail cycle.
     - ``+test=permutation`` with one VC per input and one-flit packets, ``model/murphi/buffer_manager.m``
   * - R2
     - Two heads arrive together for one idle output. Both found their VC and output idle, and the second leaves after 10 cycles, so the latency figure failed on a correct design.
     - serious
     - ``head_latency_cycles`` is measured at zero load only, with no other packet in the router.
     - ``+test=zero_load``, for every pair of input and output
   * - R3
     - Downstream VC 0 is full but for one free shared slot. A 5-flit packet from X- never finds room, because one-flit packets from the injection port take every slot that is freed.
     - serious
     - An output whose turn reaches a request that lacks only room keeps the turn and grants nothing else to that class until the room appears.
     - ``+test=congestion``, slow credit return, with a bound on the 5-flit packet's wait
   * - R4
     - Router B resets alone while its neighbour C holds five of B's flits. C then returns five credits, and B's count for that VC wraps from 0 to 127, which blocks the VC and the shared slots for good.
     - serious
     - Counts stop at 0 and an extra credit is counted as a ``CREDIT`` error. After a reset each input discards flits until the next head mark. The two ends of a link are reset together.
     - ``+test=core_reset``, credits returned after the reset
   * - R5
     - With toggle handshakes, a core reset after an even number of copies left both toggles at 0, so the copy that the core waited for never started. An APB reset with the toggle at 1 looked like a new copy and loaded default coordinates into a running core.
     - serious
     - Four-phase handshakes, each side's reset clearing only its own half. A copy is requested whenever the core leaves reset. A counter read during a core reset ends at once with ``apb_pslverr``.
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset alone in each phase of each handshake
   * - R6
     - An output valid flip-flop left at 1 by a scan pattern stays at 1 through reset, because its clock gate never opens. The free list can then hand out one slot twice.
     - serious
     - The reset is ORed into every gate enable. The valid, head, tail and VC flip-flops of the outputs are never gated.
     - ``tests/xcheck``, four-state simulation after reset
   * - R7
     - A head with a length of 0 adds nothing to the count but returns a credit, so the count wraps. A destination of 12 on an 8-node ring matches no node, and the packet circles the ring.
     - serious
     - Every head is checked for a length of 1 to 5 and a destination within the torus size. A bad packet is discarded up to the next head mark, its credits are returned and its flits counted. Marks that disagree with the length are counted and regenerated.
     - ``+test=errors``, each malformed case followed by good traffic
   * - R8
     - With counts [27, 27, 5, 5] of 64, a write of ``reserved`` = 8 lets a 3-flit packet into a full buffer.
     - serious
     - A write with ``reserved`` below 5, ``total`` above 64 or ``NUM_VCS`` x ``reserved`` above ``total`` ends with ``apb_pslverr``. An output takes new limits only when all its counts are 0. The room arithmetic is signed.
     - ``+test=limits``, legal and illegal writes in mid-traffic, ``model/murphi/link_credit.m`` with limit writes
   * - R9
     - The 37 x 28 um input tile left a channel of 568 um2, while one port's 1,060 flip-flops and logic need about 800 um2 before the clock tree, repair and the SRAM hold buffers.
     - serious
     - The west and east ports stack their SRAMs in a column at the edge with a 26 um logic strip beside each pair. The north and south ports face their pair across a 30 um channel and put the rest of their logic towards the centre.
     - placement run r03, utilisation around each port and the layout picture
   * - R10
     - The SRAM read row of the timing budget took half the die as the wire length. The worst path runs about 200 um, from a west tile to an east or north slice.
     - minor
     - The row gives 254 ps clock-to-output (10% typical-view derate and 6% aging), about 200 um and about 380 ps of slack (estimate).
     - placement run r03, placed timing of the SRAM to output register path
   * - R11
     - A body flit dropped for lack of a free slot leaves a stored packet short. The allocator waits for a flit that never comes, and its output hangs.
     - serious
     - A head is admitted only when its whole packet fits in the free slots not owed to other stored heads. Otherwise the whole packet is discarded and each flit counted as an overflow.
     - ``+test=errors``, an upstream side that sends beyond its credits, ``model/murphi/buffer_manager.m``
   * - R12
     - A freed slot and a discarded flit in one cycle need two credits on one credit wire. One is lost, and the upstream count never returns to 0, so the VC loses a slot for good and new limits are never taken.
     - serious
     - Each VC keeps a count of pending credits, and one credit leaves per cycle.
     - ``+test=errors``, discards while packets drain
   * - R13
     - With the flow's default macro halo of 10 um, the 30 um channel between a facing SRAM pair keeps 10 um, and the two north tiles no longer fit between the west and east strips, which leave 5 um spare.
     - minor
     - The floorplan sets a halo of about 1 um.
     - placement run r03
   * - R14
     - The monitor is placed in the keep-out, but the plan gives its wires no way out. M1 to M4 around the hole belong to the block, M5 to M7 over it carry the block's flit buses and clock trunks, and M8 and M9 carry the power mesh.
     - serious
     - None yet. The monitor's pins, layers and number of wires are not known to the block. Tracks or pins for them will be set aside once the chip team states them.
     - none yet
   * - R15
     - After an APB reset alone, the first write copies the whole register set, so the core takes the reset values of every register not yet rewritten. In a machine whose size or datelines differ from the reset values, heads are routed with the wrong ring size until the last write lands.
     - minor
     - None in the design, because the reset values are those of the 8 x 8 x 16 machine. The integration notes give the write order and ask for traffic to stop when other values are used.
     - ``+test=apb_reset``, shadow kept until ``COMMIT``
   * - R16
     - Each input's packet link stores a 6-bit slot beside every route record, 384 flip-flops (about 140 um2) beyond the estimate. A west or east port then needs about 1,570 um2 at 65% density, while its 26 x 56 um strip holds 1,456 um2.
     - minor
     - The strips widen to about 29 um, and the outline is set at RTL freeze from the measured area (about 175 x 135 um on this estimate), which keeps room for the north tiles between the strips.
     - synthesis at RTL freeze (not yet reached), placement run r03
   * - R17
     - Router A gets its configuration before its neighbour B and sends B a packet while B is still in reset. B drops the flits without credits, so A's count for that VC never returns to 0, and A never takes new limits on that output.
     - serious
     - Every input drives a registered ready pin, and every output registers its partner's. While that is 0 the output grants nothing, holds its counts at 0 and ignores credits. A packet in progress is finished, and the link comes up again only after it has left and 8 more cycles have passed.
     - ``+test=link_ready``, unit tests ``output_port`` (partner drops ready), ``allocator`` (link ready) and ``top_smoke`` (``ej_ready``)
   * - R18
     - A 5-flit packet from X- waits for room at Y+ class 0. The turn keeper was found again every cycle among the inputs, so a new request from an input nearer the turn, or a 1-flit packet on another VC of the same input, took each freed slot first, and the long packet's wait had no bound.
     - serious
     - A hold register per output and class keeps the turn for the packet itself until it is granted and masks every other request of that class. Once the packet has room, its input serves it alone. It is granted within 9 cycles of its room, 9 x ``NUM_VCS`` when its input holds a packet on every VC.
     - ``+test=congestion`` (a held packet on every VC of every input, in both classes, against one-flit rivals), unit test ``allocator``
   * - R19
     - A 4-flit packet arrives with a tail mark on its second flit, and the next head follows on the same VC. The input framed by length alone, so it stored that head as a body flit and lost the next packet. A packet cut off by a new head left its output waiting for flits that never came.
     - serious
     - An early tail or a head mark where a body flit is due ends the packet, frees its unused reserved slots and counts once in ``MARKS``. The read side supplies zero filler flits up to the length, so the packet leaves whole.
     - ``+test=errors`` (early and missing tails on every VC of every input), unit tests ``buffer_manager`` and ``input_port``, ``model/murphi/buffer_manager.m``
   * - R20
     - Forty flits of one input are read one per cycle while a 5-flit packet with a destination outside the torus is discarded, so a freed slot and a discarded flit fall due together for five cycles.
     - serious
     - None needed. The pending-credit count of each VC from row R12 returns every credit, one per cycle.
     - ``+test=errors`` (40 flits read while a 5-flit packet is discarded, 45 credits back), unit test ``input_port``
   * - R21
     - The node injects the head of A on VC 0, then B on VC 1, then A's tail. The plan did not say whether flits of two packets may interleave on one port.
     - minor
     - None in the design, which frames every VC on its own. The interface allows interleaving on every port, the injection port included.
     - ``+test=interleave`` (interleaved VCs on injection), unit test ``input_port``
   * - R22
     - Software writes ``NODE`` and then ``SIZE``. Each write was copied to the core at once, so heads were routed with the new node and the old size in between, and after an APB reset alone the first write copied every reset value (row R15).
     - serious
     - A write-only ``COMMIT`` register at 0x030 sends the copy. Writes to the other registers stay in the APB registers until then, and the core also takes a copy when it leaves reset.
     - ``+test=apb_reset`` (registers restored, core keeps its shadow until ``COMMIT``), ``+test=limits``, unit test ``apb_regs``
   * - R23
     - Software writes a node coordinate at or beyond its ring size (``NODE`` x = 9 while ``SIZE`` x is 8). The registers accepted it as written, and the interface defined no routing for such a node. The route compute corrects a distance by one ring size only, and the testbench's reference model and the RTL routed packets from that node differently.
     - minor
     - A write of ``NODE`` with a coordinate at or above the size in that dimension, or of ``SIZE`` with a size at or below the node coordinate, ends with ``apb_pslverr`` and changes nothing. To move a node beyond the current size, ``SIZE`` is written first.
     - unit test ``apb_regs`` (both checks in every dimension at their limit, beyond it and one inside it, and ``SIZE`` written before ``NODE``)
   * - R24
     - The core holds 0x00FF in ``DISCARD`` of X+, and software reads it. The snapshot is taken and the acknowledge rises. A core reset then rises while the ``pclk`` side still sees that acknowledge, and its first ``clk`` edge cleared the snapshot and set its error bit inside the setup window of the ``pclk`` edge that takes them, so ``apb_pslverr`` and the read data could each take either value (0 with 0x00F0, or 0 with 0). An APB reset also cleared the counter select at the same ``pclk`` edge as its request, while the core could still be taking a snapshot with it.
     - serious
     - The ``clk`` half of both handshakes has no reset and follows the request, so a core reset never drops an acknowledge. The hold register, the counter select, the snapshot and its error bit have no reset and load only at their own step of the handshake. A core reset marks the next snapshot of a request that was up during it as an error, and the core sees that reset through two flip-flops.
     - unit test ``apb_regs`` (an assertion that no qualified data of either handshake changes while the other side can see its request or acknowledge, with core and APB resets swept over every phase of a counter read and a copy), ``+test=core_reset``, ``+test=apb_reset``

Two risks were noted without a fault:

- An ``ICGx1`` drives only about 3 fF within the 50 ps clock transition limit. The clock gate wrapper therefore uses ``ICGx2``, and a gate that feeds more than a few flip-flops is followed by clock buffers.
- The far gated branch of the ``clk`` tree was estimated at 320 ps, against the insertion limit of 350 ps. It is checked in the first clock tree run.
