Interface
=========

Quercus-RTR connects one node of the torus to its six neighbours and to the node itself. It has seven input and seven output ports, numbered as in the table below, and one APB3 completer for configuration and error counters. Everything that you can see at the pins is described here. Internal structure is in the specification.

.. list-table:: Port numbers
   :header-rows: 1

   * - number
     - input (receive side)
     - output (transmit side)
     - pin edge
   * - 0
     - ``xp_rx_*`` (from the X+ neighbour)
     - ``xp_tx_*`` (to the X+ neighbour)
     - east
   * - 1
     - ``xm_rx_*``
     - ``xm_tx_*``
     - west
   * - 2
     - ``yp_rx_*``
     - ``yp_tx_*``
     - east
   * - 3
     - ``ym_rx_*``
     - ``ym_tx_*``
     - west
   * - 4
     - ``zp_rx_*``
     - ``zp_tx_*``
     - north
   * - 5
     - ``zm_rx_*``
     - ``zm_tx_*``
     - north
   * - 6
     - ``inj_*`` (injection from the node)
     - ``ej_*`` (ejection to the node)
     - south

Pins
----

Every flit, credit and ready pin is registered at the boundary. Such an input goes straight to a flip-flop, and every output comes straight from one. The APB inputs are decoded within the access, as APB3 needs for a transfer without wait states, and the APB outputs come from flip-flops. All flit and credit pins are synchronous to ``clk``, and all ``apb_*`` pins to ``pclk``. The torus bundles are shown for X+; the other directions use the prefixes ``xm``, ``yp``, ``ym``, ``zp`` and ``zm``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``xp_rx_valid``, ``xp_rx_head``, ``xp_rx_tail``
     - in
     - 1 each
     - flit valid, first and last flit of a packet
   * - ``xp_rx_vc``
     - in
     - 2
     - virtual channel of the flit
   * - ``xp_rx_data``
     - in
     - 128
     - flit payload
   * - ``xp_rx_credit``, ``xp_rx_credit_vc``
     - out
     - 1, 2
     - one slot of that VC freed in this input's buffer
   * - ``xp_rx_ready``
     - out
     - 1
     - this input accepts flits in this cycle
   * - ``xp_tx_valid``, ``xp_tx_head``, ``xp_tx_tail``
     - out
     - 1 each
     - outgoing flit, first and last flit of a packet
   * - ``xp_tx_vc``, ``xp_tx_data``
     - out
     - 2, 128
     - downstream VC and payload
   * - ``xp_tx_credit``, ``xp_tx_credit_vc``
     - in
     - 1, 2
     - the downstream buffer freed one slot of that VC
   * - ``xp_tx_ready``
     - in
     - 1
     - the partner's input accepts flits in this cycle
   * - ``inj_valid``, ``inj_head``, ``inj_tail``, ``inj_vc``, ``inj_data``
     - in
     - 1, 1, 1, 2, 128
     - injection from the node
   * - ``inj_credit``, ``inj_credit_vc``
     - out
     - 1, 2
     - injection credits
   * - ``inj_ready``
     - out
     - 1
     - the injection input accepts flits in this cycle
   * - ``ej_valid``, ``ej_head``, ``ej_tail``, ``ej_vc``, ``ej_data``
     - out
     - 1, 1, 1, 2, 128
     - ejection to the node
   * - ``ej_credit``, ``ej_credit_vc``
     - in
     - 1, 2
     - ejection credits
   * - ``ej_ready``
     - in
     - 1
     - the node's ejection buffer accepts flits in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 read data, ready and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain ends, fifteen on ``clk`` (bits 14:0) and one on ``pclk`` (bit 15)

The number of VCs is the parameter ``NUM_VCS`` (2 to 4, default 4). VCs 0 to ``ceil(NUM_VCS/2)-1`` form class 0 and the rest class 1, so with four VCs the classes are {0, 1} and {2, 3}. The VC pins are two bits wide whatever ``NUM_VCS`` is.

In functional mode, ``scan_en`` and ``scan_mode`` must be held at 0. The scan outputs read 0 until the chains are stitched in the layout.

Flits and packets
-----------------

A packet has one to five flits. The first flit is the head, and it carries the route in its low bits. The other bits of the head and every bit of the body flits are payload, which the router moves unchanged.

.. list-table:: Head flit fields
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``dest_x``
   * - 7:4
     - ``dest_y``
   * - 11:8
     - ``dest_z``
   * - 14:12
     - ``length``, 1 to 5 flits

A valid flit is presented for exactly one cycle with ``valid`` high. Flits of packets on different VCs may be interleaved on any link, the injection port included, and the flits of one packet may have idle cycles between them. The flits of one packet all use one VC. Each input frames the packets of each VC by their length, and it checks the head and tail marks against that framing. A packet whose marks end it before its length is cut short there, as given in the section Framing and errors.

On an output, a packet always leaves well formed and whole. ``head`` is set on its first flit and ``tail`` on its last, as its length gives, whatever marks it arrived with. A packet that was cut short is filled up to its length with filler flits, whose 128 data bits are all 0. All flits of a packet leave on one downstream VC, in order, and no flit of another packet leaves that output between them. Idle cycles can occur inside a packet only when its next flit has not yet arrived at its input, and for at most one cycle before the first filler flit.

Routing
-------

Each head is routed by dimension order: X first, then Y, then Z, and the packet is ejected when all three coordinates equal the node's own. In each dimension the packet takes the shorter way round the ring. The distance in the + direction is ``(dest - node) mod size``, and the packet goes + when that distance is at most half the ring (``2 * distance <= size``), so a tie goes +.

The VC class on the next link follows the dateline rule. A packet continues in its class while it stays in one dimension, which means it arrived on a port of the dimension it leaves by. It starts in class 0 when it enters a dimension from another dimension or from the injection port. It moves to class 1 when it leaves over the dateline link of its dimension, that is out of X+ at the node whose ``node_x`` equals ``dateline_x``, or out of X- at the node whose ``node_x`` equals ``(dateline_x + 1) mod size_x``, and likewise for Y and Z. Packets are ejected in class 0. A dateline at or beyond the ring size is never crossed.

.. list-table:: Routing examples on an 8 x 8 x 16 torus, node (2, 5, 0), datelines (7, 7, 15)
   :header-rows: 1

   * - arrives on
     - VC class
     - destination
     - leaves on
     - class
   * - injection
     - any
     - (6, 5, 0)
     - X+ (distance 4 is a tie)
     - 0
   * - injection
     - any
     - (7, 5, 0)
     - X- (distance 5, the other way is 3)
     - 0
   * - X-
     - 1
     - (3, 1, 0)
     - X+
     - 1
   * - X+
     - 1
     - (2, 2, 3)
     - Y- (turn, distance 5, the other way is 3)
     - 0
   * - X+
     - 1
     - (2, 1, 3)
     - Y+ (turn, distance 4 is a tie)
     - 0
   * - Y+
     - 0
     - (2, 5, 0)
     - ejection
     - 0

At the node (7, y, z), a packet that leaves over X+ crosses the dateline and takes class 1.

Flow control
------------

Credits count slots of the receiving buffer, one per flit, for each VC.

Each input buffer holds 64 flits, shared by its VCs. The upstream side of a link is expected to follow the same room rule as this router's outputs, with the same limits. When a slot is freed, or when a flit is discarded, the input returns one credit on ``rx_credit`` with the flit's VC on ``rx_credit_vc``. One credit leaves per cycle, so credits that meet in one cycle are returned on later cycles, and none is lost. A freed slot is returned within 2 cycles of the read of its flit when no other credit of that input is waiting.

Each output keeps an occupancy count ``occ[v]`` for each downstream VC. Of the downstream buffer's ``total`` slots, ``reserved`` belong to each VC and the rest, ``total - NUM_VCS * reserved``, are shared. A VC uses shared slots for the part of ``occ[v]`` above ``reserved``. A packet of length ``L`` has room on VC ``v`` when ``occ[v] + L <= reserved``, or when ``max(occ[v] + L - reserved, 0) - max(occ[v] - reserved, 0)``, its growth above the reserved slots, is at most the shared slots still free. The arithmetic is signed.

For a packet granted to it, the output picks the VC of the packet's class with the lowest count among those with room for it, and the lower VC number on a tie. It adds the whole length to that VC's count. Every credit on ``tx_credit`` subtracts one from the count of ``tx_credit_vc``. A credit for a VC whose count is 0 leaves the count at 0 and, while the output's link is up, adds one to the output's ``CREDIT`` error counter. A packet is granted 3 cycles before its head is on the output pins, and its VC is chosen in the next cycle from counts that hold every credit that was on the pins before the grant cycle. A credit on the pins in the grant cycle and the grant both apply, and the credit is judged against the count before the grant. The room test that decides the grant, and the test of all counts at 0 for new limits, see a credit from the second cycle after it is on the pins.

Arbitration is round-robin at the inputs over their VCs and at the outputs over the inputs. A packet waits at the head of its VC until its output and a downstream VC of its class with room are both free. An output's packet frees it for a new grant in the cycle in which its tail is read, so an output can carry back-to-back packets without an idle cycle, and so can one input VC. When packets of both classes wait for one free output, the output grants the class that did not send its last packet, unless only one of its classes is held for a packet (see below), which is then preferred.

Room hold
~~~~~~~~~

Each output has a turn for each class. When the turn of a class reaches a packet that lacks only room, the output holds that class for that packet until the packet itself is granted, and it grants no other packet of that class meanwhile. The other class of the output is never held by it. While the held packet lacks room, its input goes on offering and sending the packets of its other VCs. As soon as the room exists, the input offers the held packet before its other VCs, and from the next cycle it starts no other packet until the held one is granted or its room is lost again.

A held packet is granted at most 9 cycles after the room test first shows room for it, which is 2 cycles after the credit that makes the room is on the ``tx_credit`` pins. An input whose packets are held by several outputs or classes serves them one at a time in round-robin order, so in the worst case, with a held packet on every VC of the input, the bound is 9 x ``NUM_VCS`` cycles (36 with four VCs). Both bounds hold while the room lasts and while the flits of the packets already granted at that input and output arrive without gaps. Only a packet of the other class can take shared slots away from a held packet, and the reserved slots of a VC are never taken by another VC, so the room for a held packet lasts at the latest once one VC of its class has the packet's length free in its reserved slots.

Link ready
~~~~~~~~~~

Each input shows on ``rx_ready`` (``inj_ready`` at the injection port) whether it accepts flits. The pin reads 1 in exactly the cycles in which the input accepts a flit, which is from the first cycle after the core is out of reset and holds its first copy of the configuration. A flit offered while the pin reads 0 is dropped, with no credit and no count. Each output takes its partner's ready on ``tx_ready`` (``ej_ready`` at the ejection port) into a register.

While the registered ready is 0, the output starts no packet, holds its occupancy counts at 0, takes its limits as they stand in the core, and ignores every credit that arrives, with no ``CREDIT`` count. A packet already in progress when the ready falls is finished on the pins, and the partner drops it. When the ready rises again with the output idle, the output may grant from the next cycle on, starting from empty counts, and a head that waits leaves on the output pins 4 cycles after the first cycle in which ``tx_ready`` reads 1.

A packet may still be leaving when the ready rises again, because its flits arrive late at its input. The partner then discards the rest of it and returns credits for those flits. The output therefore stays down until the eighth cycle after the one in which the tail of that packet was on the pins, and it can grant again from that cycle. It ignores the credits of that time.

A partner that lowers its ready must keep it low for at least 4 cycles, so that no head granted before the fall reaches it. After it raises its ready, it must drop the flits that arrive before the first head of each VC, and return a credit for each of them within 4 cycles or not at all. A Quercus-RTR input does both, because its ready falls only with a core reset.

Order
-----

The following outcomes hold wherever requests meet on one resource.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - packets on one input VC
     - leave in their arrival order, whatever their outputs
   * - packets of different VCs of one input
     - order free
   * - flits of packets on different VCs interleaved on one link
     - each VC framed on its own, every packet intact
   * - packets of different inputs for one output
     - order free (round-robin), each packet whole
   * - two heads of one class, one downstream VC with room
     - one is granted, the other waits
   * - a held packet and other packets of its class for one output
     - the held packet is granted first, the other class goes on
   * - a freed slot and a discarded flit of one input in one cycle
     - both credits are returned, one per cycle
   * - a credit on the pins in the grant cycle of a packet on the same downstream VC
     - both apply, the credit judged against the count before the grant
   * - an APB write to a register while a copy of the configuration is in flight
     - the write lands in the APB register at once and reaches the core with the next copy after a ``COMMIT`` write
   * - a ``COMMIT`` write while a copy is in flight
     - one more copy starts after it
   * - new credit limits while an output has packets outstanding
     - the output keeps its old limits until all its counts are 0
   * - the partner's ready falls while a packet leaves
     - the packet is finished on the pins, the counts are held at 0

Latency and throughput
----------------------

A head flit that finds its VC and output idle, with no other packet in the router, appears on the output pins 5 cycles after the cycle in which it is on the input pins. Each following flit of the packet follows one cycle behind, if it arrived one cycle behind. The specification's limit is 7 cycles. A head that waits only for its output's link leaves 4 cycles after ``tx_ready`` rises.

Each output can send one flit in every cycle, and each input can accept one in every cycle. With every input sending each packet to a different output, one packet at a time on each link as a Quercus-RTR output sends them, every output carries one flit per cycle.

Framing and errors
------------------

Each input checks every flit before it is stored, against the framing of the flit's VC. The check uses the configuration in force in the core.

.. list-table::
   :header-rows: 1

   * - flit
     - action
     - counter
   * - ``vc`` at or above ``NUM_VCS``
     - discarded
     - ``DISCARD``
   * - head mark set where a head is due, ``length`` 1 to 5, destination within the torus size
     - stored as a head
     - ``MARKS`` if its tail mark disagrees with the length
   * - head mark set where a head is due, ``length`` 0, 6 or 7, or a destination coordinate at or above its size
     - discarded, with every flit of its VC up to the next head mark
     - ``DISCARD`` for each
   * - head mark clear where a head is due
     - discarded
     - ``DISCARD``
   * - head mark clear where the length says a body flit is due
     - stored
     - ``MARKS`` if its tail mark disagrees with the length
   * - tail mark set on a stored flit before the length is reached (early tail)
     - stored, and the packet ends with this flit
     - ``MARKS`` once
   * - head mark set where a body flit is due (missing tail)
     - the open packet of the VC ends before this flit, which is then judged as a head by the other rows
     - ``MARKS`` once for the cut, and the counts of the flit as a head
   * - a good head that finds fewer free slots than its length
     - discarded, with the rest of its packet
     - ``OVERFLOW`` for each flit

A packet that ends early, at an early tail or at a missing tail, gives its unused reserved slots back at once, and the next flit of its VC is due as a head. It still leaves whole. The output sends it at its full length, with filler flits of zero data after its last stored flit and with the head and tail marks given by the length, so the counts downstream stay right. Filler flits take no slot and return no credit. A flit that cuts a packet short and also has wrong marks of its own adds 2 to ``MARKS``. A packet that is being discarded for overflow is framed by its length, except that a head mark ends it like a missing tail. That head mark adds 1 to ``MARKS``, and the marks of the discarded flits are not checked.

Free slots are counted after deducting those still owed to packets whose heads are stored. A head is admitted only when its whole length fits, so a body flit that framing accepts always finds a slot. An overflow means that the upstream side broke the room rule. Every flit that arrives while the input is ready returns exactly one credit, when its slot is freed or when it is discarded. A bad packet costs only itself, and the packets after it, on its VC and on the other VCs, arrive intact. Until the head mark that cuts it short arrives, a granted packet with a missing tail holds its input and its output, as a packet whose next flit is late does.

Every counter is 16 bits wide, saturates at 65,535, and is cleared only by a core reset.

Registers
---------

The registers are in the ``pclk`` domain. A read or write of a configuration register takes two ``pclk`` cycles with no wait state. Unused bits read 0, and writes to them are ignored. An access that ends with ``apb_pslverr`` changes nothing and reads 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``NODE``
     - RW
     - ``node_x`` [3:0], ``node_y`` [11:8], ``node_z`` [19:16]
     - 0, 0, 0
   * - 0x004
     - ``SIZE``
     - RW
     - ``size_x`` [4:0], ``size_y`` [12:8], ``size_z`` [20:16], each 1 to 16
     - 8, 8, 16
   * - 0x008
     - ``DATELINE``
     - RW
     - ``dateline_x`` [3:0], ``dateline_y`` [11:8], ``dateline_z`` [19:16]
     - 7, 7, 15
   * - 0x00C
     - ``STATUS``
     - RO
     - ``core_ready`` [0], ``copy_busy`` [1]
     - 0, 0
   * - 0x010 + 4p
     - ``LIMIT`` of output p (0 to 6)
     - RW
     - ``total`` [6:0], ``reserved`` [12:8]
     - 64, 5
   * - 0x030
     - ``COMMIT``
     - WO
     - ``copy`` [0], write 1 to send the configuration to the core, reads 0
     - 0
   * - 0x100 + 16p
     - ``DISCARD`` of input p
     - RO
     - count [15:0]
     - 0
   * - 0x104 + 16p
     - ``MARKS`` of input p
     - RO
     - count [15:0]
     - 0
   * - 0x108 + 16p
     - ``OVERFLOW`` of input p
     - RO
     - count [15:0]
     - 0
   * - 0x10C + 16p
     - ``CREDIT`` of output p
     - RO
     - count [15:0]
     - 0

An access ends with ``apb_pslverr`` in these cases:

- a write of ``SIZE`` with any size of 0 or above 16, or with any size at or below the coordinate that ``NODE`` holds in that dimension
- a write of ``NODE`` with any coordinate at or above the size that ``SIZE`` holds in that dimension
- a write of ``LIMIT`` with ``reserved`` below 5, ``total`` above 64, or ``NUM_VCS * reserved`` above ``total``
- a write of ``STATUS`` or of an error counter
- an access to an offset that the table does not list
- a read of an error counter while the core is in reset or not yet ready, and a read that a core reset meets, as Error counter reads gives

``core_ready`` reads 1 once the core is out of reset and holds a complete copy of the configuration. It crosses to ``pclk`` through a synchroniser, so it can still read 1 for up to three ``pclk`` cycles after a core reset starts. ``copy_busy`` reads 1 from a ``COMMIT`` write until that copy has landed in the core. It also reads 1 during a core reset and the start-up copy, from the ``pclk`` cycle in which ``core_ready`` first reads 0 until that copy has landed. A write of ``COMMIT`` with bit 0 at 0 does nothing and ends without error, and a read of ``COMMIT`` returns 0.

The node coordinates therefore always lie inside the ring, in the registers and in the core's shadow. To move a node to a coordinate beyond the current size, write ``SIZE`` first. Where a ring also shrinks below the old coordinate, write a ``NODE`` that lies inside both the old and the new ring first, then ``SIZE``, then the new ``NODE``. A dateline at or beyond the ring size is accepted as written. The packets in that ring then never cross a dateline and never change class, so the ring can deadlock under load.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works from a shadow of ``NODE``, ``SIZE``, ``DATELINE`` and every ``LIMIT``. A write to one of these registers changes only the APB register. The whole set is copied across to ``clk`` as one in two cases only: when you write 1 to bit 0 of ``COMMIT``, and when the core leaves reset (the start-up copy). The core therefore never sees part of a configuration, and it runs on its old shadow until you commit. A copy takes at most eight ``pclk`` cycles. A ``COMMIT`` written while a copy is in flight starts one more copy after it, which carries the writes that landed meanwhile. Wait for ``copy_busy`` to read 0 to know that the core has the committed values. Node, size and dateline take effect for every head routed after the copy lands. An output takes new limits only in a cycle in which all its counts are 0, or while its link is down.

After an APB reset alone, the APB registers hold their reset values while the core keeps its shadow. Restore every register that your machine sets, then write ``COMMIT``.

Error counter reads
~~~~~~~~~~~~~~~~~~~

A read of an error counter fetches the count from the core through a handshake, with ``apb_pready`` low for the wait states, at most eight ``pclk`` cycles while ``clk`` runs at its specified period. The value is the count at one instant during the access. When a core reset starts during a read, the read ends either with the count that the core took before the reset, without an error, or with ``apb_pslverr`` and 0, never with a mix of the two.

Resets and start-up
-------------------

Each clock domain has its own reset, which is synchronised inside the block. Either can be asserted alone at any time. Keep a reset low for at least four cycles of its clock, with the clock running, because the logic behind the synchroniser is reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - core (``rst_n`` low)
     - Discards every packet inside the router, sets every occupancy count to 0, clears every error counter and returns no credits. Every ``rx_ready`` and ``inj_ready`` falls. While the reset is low, and until the core is ready afterwards, no input accepts a flit and no output sends one. A flit offered meanwhile is dropped, with no credit and no count. A credit that arrives meanwhile is ignored while the reset is low.
   * - core, on release
     - The core asks for a copy of the configuration and becomes ready when it lands, within ten ``pclk`` cycles of the release while ``presetn`` is high. The copy carries the APB registers as they stood when it started, committed or not, and a ``COMMIT`` written meanwhile sends one more copy after it. Every ``rx_ready`` and ``inj_ready`` rises one ``clk`` cycle after the copy lands, and ``core_ready`` in ``STATUS`` follows through its synchroniser. From that cycle every input accepts flits and every VC expects a head. A credit for a VC whose count is 0 is counted as an error while the output's link is up.
   * - APB (``presetn`` low)
     - Returns the registers to their reset values and holds ``apb_pready`` low from the first ``pclk`` edge after ``presetn`` falls. The core keeps its shadow and goes on routing with it until the next completed copy.
   * - APB, on release
     - An access that starts in the first cycle after ``presetn`` rises completes, with wait states until the reset has passed its synchroniser. No copy is made until the next ``COMMIT`` write.

When a partner resets, its ready falls, so this router's output holds its counts at 0 and ignores the partner's credits until the partner is ready again. The router that resets alone still loses the counts of the flits that its partners hold, and the credits that they return for them are counted as ``CREDIT`` errors, so the machine resets the two ends of a link together.

The reset synchronisers are bypassed when ``scan_mode`` is 1.
