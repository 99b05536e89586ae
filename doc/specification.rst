Specification
=============

Quercus-RTR is the router of one node chip in a machine of 1,024 nodes linked as an 8 x 8 x 16 torus. It has seven input and seven output ports, one for each torus direction (X+, X-, Y+, Y-, Z+, Z-) and one pair for the node itself (injection and ejection). It moves packets of one to five 128-bit flits by virtual cut-through, so a packet is forwarded before its tail arrives once the downstream virtual channel (VC) has room for all of it. Each input keeps its flits in a 64-flit buffer shared by its VCs. An APB3 port sets the node coordinates, the torus size, the datelines and the credit limits, and reads the error counters.

The block is hardened flat as one level, ``quercus_rtr``, on ASAP7 at 850 MHz (1.176 ns) at the aged slow corner. It was planned at about 50,000 standard-cell instances and holds about 112,000 after synthesis, with 14 SRAM macros. What you can see at the pins and registers is fixed in the interface description, and this document does not repeat it. Read it first for the port numbering, the flit format, the routing and dateline rules, the room rule, the error counters and the register map.

.. list-table:: Main figures
   :header-rows: 1

   * - item
     - value
   * - ports
     - 7 in, 7 out, 137 pins per direction and side (133 flit, 3 credit, 1 ready)
   * - flit
     - 128 bits, 2-bit VC, head and tail marks
   * - VCs per port
     - ``NUM_VCS``, 4 planned, 2 to 4 accepted after trial synthesis
   * - input buffer
     - 64 flits in two ``fakeregfile_64x64`` macros, shared by the VCs
   * - throughput
     - one flit per cycle per port, 108.8 Gb/s per direction
   * - head latency
     - 5 cycles pin to pin at zero load, against the specification's limit of 7
   * - clocks
     - ``clk`` 1.176 ns, ``pclk`` 10 ns, asynchronous

Trial synthesis gave 92,809 cells and 14,181 flip-flops at four VCs and 82,941 cells at two (run r01 of the run records), against a plan of about 50,000 instances and a ceiling of 100,000. The VC count moves the count by only 11%, because the per-slot arrays of the buffer managers do not depend on it, while two VCs would leave one VC per class at the injection port. ``NUM_VCS`` therefore stays at 4, and the figures in this document assume four VCs. The link ready pins, the room hold and the short-packet filler later brought the count to 112,278 cells and 15,239 flip-flops (run r05).


Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - contents
   * - ``rtr_input_port``
     - 7
     - ready pin, input register, framing and error checks, route compute, buffer manager, SRAM pair, read stage with filler, credit return
   * - ``rtr_route_compute``
     - 7
     - dimension order X, Y, Z, shorter way round each ring, VC class at the dateline
   * - ``rtr_buffer_manager``
     - 7
     - per-VC linked lists and the free list in flip-flops, 64 slots, the ends of short packets
   * - ``rtr_allocator``
     - 1
     - separable input-first VC and switch allocator, round-robin at both stages, grant held until the tail, room holds
   * - ``rtr_crossbar``
     - 7
     - 7:1 AND-OR slice placed next to its output register
   * - ``rtr_output_port``
     - 7
     - output register, occupancy counters of the downstream VCs, VC choice, link ready
   * - ``rtr_apb_regs``
     - 1
     - APB3 registers on ``pclk``, configuration copy on ``COMMIT`` and counter snapshot to and from ``clk``
   * - ``rtr_sync``, ``rtr_reset_sync``, ``rtr_clock_gate``, ``rtr_sram_64x64``
     - as needed
     - wrappers of the synchroniser, the reset synchroniser, the ICG cell and the SRAM

Every cell or macro that the RTL instantiates by name sits behind one of the four wrappers, so that you can change it in one place. The clock gate wrapper instantiates ``ICGx2_ASAP7_75t_R``, because an ``ICGx1`` meets the 50 ps clock transition limit only on about 3 fF.

The Verilog model of ``fakeregfile_64x64`` that comes with the flow is a single-port RAM with other pin names than the LEF and the Liberty. Simulation therefore uses a behavioural model of the project's own, with the LEF's pins (``wmask_in`` included).


Pipeline
--------

A head flit that finds its VC and its output idle, with no other packet in the router, takes the path below. Cycle 0 is the cycle in which the flit is on the input pins.

.. list-table:: Head flit at zero load
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - input pins
     - the flit is captured in the input register at the end of the cycle
   * - 1
     - buffer write
     - framing check, route compute, slot popped from the free list and appended to the VC, SRAM write, route record stored
   * - 2
     - allocation
     - VC and switch allocation, grant registered
   * - 3
     - read address
     - downstream VC chosen, head slot of the granted VC taken off its list, SRAM read address applied
   * - 4
     - crossbar
     - SRAM data through the crossbar slice into the output register
   * - 5
     - output pins
     - the flit is on the output pins

The head therefore leaves 5 cycles after it arrives, 2 cycles inside the specification's limit of 7. The two spare cycles are kept for timing. If the SRAM read path does not close, you can add a register after the SRAM data or in the middle of the crossbar, and the latency becomes 6 or 7. Each body flit follows one cycle behind the flit before it, when it arrived one cycle behind.

The flit is written to the SRAM at the end of cycle 1 and read at the end of cycle 3, so a write and a read of one slot never meet on one clock edge.


Buffer manager
--------------

Storage
~~~~~~~

Each input port stores flit payloads in two ``fakeregfile_64x64`` macros side by side, bits 63:0 in one and bits 127:64 in the other. The slot index (0 to 63) is the SRAM address of both. Everything else is kept in flip-flops.

.. list-table::
   :header-rows: 1

   * - state
     - size
     - use
   * - next pointer
     - 64 x 6 bits
     - link to the following slot of the same list, two write and two read ports
   * - packet link
     - 64 x 13 bits
     - for a stored head, the head slot (6) and route record (7) of the next packet on its VC, where the record holds the output port (3), output class (1) and length (3)
   * - VC list
     - per VC, head 6, tail 6, count 7 bits
     - the flits stored for that VC, in arrival order
   * - free list
     - head 6, tail 6, count 7 bits
     - the unused slots, all 64 after reset
   * - look-ahead records
     - per VC, first and second record, slot of the second, count of later packets, slot of the newest head
     - the two oldest packets of the VC that are not yet granted
   * - framing
     - per VC
     - flits still due in the open packet, discard state, slots owed to the open packet
   * - short end
     - 64 x 1 bit
     - set on the last stored flit of a packet that ended early
   * - filling
     - per VC, 1 bit
     - the granted packet of the VC has no stored flit left and reads fillers
   * - pending credits
     - per VC, 7 bits
     - credits not yet returned on ``rx_credit``

The estimate for one input port is about 1,060 flip-flops and 800 um2 of cells before the clock tree and repair. The short-end flags and the filling state add about 70 flip-flops.

Operations in one cycle
~~~~~~~~~~~~~~~~~~~~~~~

In one cycle the manager can do all of the following:

- pop the head of the free list and append that slot to the arriving flit's VC,
- remove the head slot of the granted VC for the read,
- push the slot that was read in the previous cycle onto the free list.

A slot goes back to the free list in the cycle after its read address was issued, not in the same cycle. If it were pushed at once, a flit arriving in that cycle could pop it and be written on the clock edge that reads it.

Four collisions are bypassed within the cycle:

.. list-table::
   :header-rows: 1

   * - collision
     - bypass
   * - a pop from an empty free list while a slot is pushed
     - the pushed slot goes straight to the arriving flit
   * - a pop of the only free slot while another slot is pushed
     - the pushed slot becomes the free head, because the popped slot's next pointer is written in that cycle
   * - an append to a VC whose only flit is being read
     - the new slot becomes both head and tail of the VC
   * - a head that arrives as its VC's second record moves up, with no later packet stored
     - the head goes straight into the second record

These updates, together with the head and tail pointer writes, form the longest loop in the input port. It must close in one cycle at the aged slow corner, so that a VC can stream flits back to back.

Admission and overflow
~~~~~~~~~~~~~~~~~~~~~~

A body flit dropped for lack of a free slot would leave a stored packet short, and the allocator would then wait for a flit that never comes. Packets are therefore admitted whole. A head is stored only when its length fits in the free slots, the slot being pushed in that cycle included, less the slots owed to packets already open. Its remaining flits are then owed their slots. Otherwise the head is discarded with the rest of its packet, and each flit counts as an overflow. A body flit that framing accepts therefore always finds a slot. The manager does not enforce the per-VC reservation itself. It relies on the upstream room rule, and an overflow means that the upstream side broke it.

Look-ahead route records
~~~~~~~~~~~~~~~~~~~~~~~~

Each VC holds the route records of its two oldest packets that are not yet granted, the first and the second, in registers. The allocator sees only these registers. The buffer manager shows both records straight from flip-flops, and its filler flags as their next values, which the allocator registers in flip-flops of its own beside its loop; every term of those next values comes from registers at the start of the cycle (the allocator's read registers, the append side and the manager's own state). The allocator selects the second record in the cycle in which the first packet's head is read, so a following packet on the same VC can be granted in its predecessor's tail cycle. The allocator works out room and eligibility for both records in parallel. Each input is then arbitrated twice in parallel, once for the case that it read no head flit in the last cycle (the first records, the saved VC turn and serve state) and once for the case that it did (the second record of the VC just read, the turn past that VC and the served VC released). The registered grant picks one of the two offers after the input arbiters, so it reaches the allocation loop only at that select. The allocator is proven equal to its earlier form with one arbitration per input (commit b76a19d) at two, three and four VCs by ``tests/unit/allocator/equiv.sh``. Without the second record a stream of one-flit packets on one VC runs at half rate.

The record behind the second is found through the packet link. A head that arrives while two older packets of its VC wait is written into the link entry of the newest head, and the VC counts it as a later packet. When the second record moves up, the new second is read from the link entry of the old second. The packet link and the route record share one entry, so no separate route array is kept.

Short packets
~~~~~~~~~~~~~

A packet ends early at an early tail (a tail mark on a stored flit before the length) or at a missing tail (a head mark where a body flit is due). The framing of the VC then expects a head, and the slots still owed to the packet go back into the free count in the same cycle. The head admission of that cycle still sees the free count before the release. This is safe, because the upstream side counted the packet at its full length until this moment.

The read side must supply filler flits after the last stored flit, so it has to know where that flit is. An early tail marks its own slot as the short end when it is written. A missing tail marks the tail slot of its VC, which holds the packet's last stored flit. When that flit is read in the same cycle, or has already been read, there is no slot left to mark, and the VC starts filling at once instead. A read of a marked slot starts filling from the next cycle. While a VC is filling, a read takes no slot from its list, frees nothing, returns no credit and leaves the SRAM idle. A register in the read stage then forces the data of the flit to 0 on its way to the crossbar. The VC stops filling with the last read of the packet, which the allocator marks on ``read_tail``. Filling is shown to the allocator as a flit waiting, so the packet is read to its length. When nothing else of the VC is stored, one idle cycle comes before the first filler, because the flag is read from a register.

The short-end flag and the filling state enter the buffer manager loop only from flip-flops. The filling flag of a VC masks its read decode together with the registered ``read_valid`` and ``read_vc``, and the flag lookup of the slot being read goes only to the filling register. The slot release is summed ahead of the admission, which then selects one of two precomputed free counts, so the admission path keeps its depth.

Credit return
~~~~~~~~~~~~~

A freed slot and a discarded flit can arrive in one cycle, while the link has one credit wire. Each VC therefore keeps a count of pending credits. A freed slot or a discarded flit adds one, and one credit leaves per cycle from a VC whose count is not 0. When the upstream side keeps the room rule, no VC has more than ``total`` (64) credits pending, so 7 bits are enough. The count must not wrap, even when a faulty upstream side sends more.


Flow control
------------

Each output keeps an occupancy count ``occ[v]`` for each downstream VC, 7 bits wide (0 to 64), and the limits ``total`` and ``reserved``. The room rule and the VC choice are given in the interface description, section Flow control. The room test uses signed arithmetic at least 8 bits wide, so that no sum or difference wraps.

The allocator, the occupancy counts and the room tests form one loop, which must close in one cycle, so that a one-flit packet can follow another on every cycle from the same VC or another. An input VC or an output whose packet sends its last flit in the current cycle counts as free for the next grant.

Arbitration is round-robin over the VCs at each input and over the inputs at each output.

A grant and a change of limits can meet in one cycle. The grant is then judged with the old limits against counts that are all 0, and the new limits apply from the next cycle with the granted length already counted.

Room holds
~~~~~~~~~~

The room hold of the interface description is kept in registers. For each output and class, a hold register names the input and the VC of the held packet. It is set when the first waiting input at the turn has a packet for that output and class that lacks room, while the output is free and its link is up. In that cycle the class is stopped by the same turn check as before the hold existed, so no other packet slips through. From the next cycle the hold masks every other request for that output and class at its input arbiter, and the held VC is preferred at its own input. The hold ends in the cycle after the held packet is granted, so a back-to-back grant to that class is still possible. The hold register is loaded with the class granted in the current cycle already taken out, since a grant goes only to an output that is not busy and its class is the one the send state registers. The registered grant therefore does not enter the start of the loop.

Each input also has a serve register. Once one of its held packets has room and its output's link is up, the input serves that packet alone from the next cycle, so that its other VCs cannot keep it busy while the output finishes a packet of the other class. It serves held packets one at a time, in the round-robin order of its VCs, and it drops the serve when the room is lost. When only one class of an output is held, that class is favoured in the class choice.

The hold and serve registers are computed from the room and the turn, but they feed the allocation loop only from flip-flops. They enter the masks that are already ANDed with the room test, and the preferred VC enters the priority matrix of the input arbiter, which depends only on registers. The depth of the loop does not change.

The bound of 9 cycles is the worst case of one packet on each side. In the cycle in which the room appears, the input can still be granted a packet of up to 5 flits on another VC, because the serve register starts in the next cycle, and the input is free for a new grant 5 cycles later. Until then the output can be granted a packet of the other class, at the latest in the fourth of those cycles, and it is free again 5 cycles after that, 9 cycles after the room appeared. The held class then wins the class choice, because the last grant of the output was of the other class.

Link ready
~~~~~~~~~~

Each input registers ``core_ready`` into its ``rx_ready`` pin and takes a flit only when that register is 1, so the pin shows exactly the cycles of acceptance. Each output registers ``tx_ready``. The link is up when that register is 1 and either it was up in the last cycle or the output is idle, with no open packet, no flit in the send stage or the output register, and at least 8 cycles since the last flit that it sent while the link was down. The link state is a function of flip-flops only. The allocator keeps a register of its own for each output's link state, loaded from the output port's figure for the next cycle, which is built from the next values of the same flip-flops and the ``tx_ready`` pin. The allocation loop then starts from a flip-flop inside the allocator, not from the output port at the die's edge. While the link is down, the allocator treats the output as busy, the output takes its limits every cycle, which holds the counts at 0, and it neither applies nor counts a credit.

Credit loop
~~~~~~~~~~~

About 10 cycles pass from a grant to the cycle in which the credit for that flit counts in the room test again. The flit reaches the downstream pins 3 cycles after the grant, is read there 3 cycles later, its credit is on the pins within 2 more cycles, and the room test sees it 2 cycles after that. One VC needs about 10 downstream slots to run at full rate. It can hold up to 49 (5 reserved and 44 shared, with 64 slots and four VCs), so a single VC can carry a full-rate stream. A VC confined to its 5 reserved slots runs at about half rate.


Clocks, resets and test
-----------------------

Clock domains
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - contents
   * - ``clk``
     - 1.176 ns (850 MHz)
     - ``rst_n``
     - flit ports, buffers, allocator, error counters, the configuration shadow
   * - ``pclk``
     - 10 ns (100 MHz)
     - ``presetn``
     - APB registers, the APB side of both handshakes

The two clocks are asynchronous. In the shift mode both run at 10 ns.

Crossings
~~~~~~~~~

The configuration registers live on ``pclk``. After each ``COMMIT`` write, and whenever the core is not ready, the whole set is carried to a shadow on ``clk`` by a four-phase request and acknowledge handshake. A ``COMMIT`` that lands while a copy is in flight leaves one copy pending, which starts when the handshake is idle again. The data is held while the request is up, so it crosses as a qualified bus with only the request and the acknowledge synchronised. The error counters live on ``clk``, and an APB read fetches a snapshot of one through a second four-phase handshake. The core's reset state crosses to ``pclk`` through a synchroniser, so that ``STATUS`` can show it and a counter read can be refused while the core is in reset.

The ``clk`` half of each handshake, the request synchroniser and the acknowledge, has no reset. It follows the request, which the APB reset clears, so a core reset never drops an acknowledge that the ``pclk`` side can still see. The data behind each handshake has no reset either and changes only at one step of its own handshake. The hold register and the counter select load only when a request starts, which waits until the acknowledge has been seen low. The snapshot and its error bit load only in the cycle in which the core raises the acknowledge. No qualified data therefore changes while the other side can see its request or acknowledge, whichever domain resets and in whatever phase, and the APB read data and ``apb_pslverr`` of a counter read come from one still value.

The core takes its steps of both handshakes only outside a core reset, and it sees that reset through two flip-flops, so that the reset's asynchronous assertion never catches a load halfway. A counter read whose request was up during a core reset is answered after it with the error bit set, and ends with ``apb_pslverr``. A read that the core answered before the reset ends with that count, unless the ``pclk`` side sees ``core_ready`` fall first and ends it with ``apb_pslverr``. The core asks for a copy each time it leaves reset, and ``core_ready`` rises only when that copy has landed. The input ready pins follow ``core_ready`` one cycle later.

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through a reset synchroniser in its domain, two ``DFFASRHQNx1`` flip-flops that are the only ones in the block without scan. All other flip-flops that are reset have a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. The flip-flops of both handshakes on ``clk`` and the data behind them have no reset (see Crossings). The clocks must therefore run while their resets are low. When ``scan_mode`` is 1 the synchronisers are bypassed and the reset pins drive the resets directly.

What each reset alone does is part of the contract, given in the interface description, section Resets and start-up. Inside the block it means the following. A core reset clears the buffers, the lists, the occupancy counts, the pending credits, the room holds and the error counters, and it returns no credit. After it, every VC expects a head, so flits of a packet cut by the reset are discarded until the next head mark. An APB reset returns the registers to their reset values and holds ``apb_pready`` low, while the core keeps its shadow.

Clock gating
~~~~~~~~~~~~

Clock gates are placed on register groups that are written seldom:

- each group of eight slots in the next-pointer and packet-link arrays (eight gates per array and input),
- the data register of each output,
- the configuration shadow and the error counters.

The domain's reset is ORed into the enable of every gate whose registers are reset, so that a synchronous reset reaches them. Without it a register left set by a scan pattern keeps its value through reset, and the free list can hand out one slot twice. The error counters take the core reset two cycles late, from the two flip-flops named under Crossings. The gates of the hold register and the snapshot, whose registers have no reset, open only to load them. The valid, head, tail and VC flip-flops of each output are never gated. The test enable of every gate is ``scan_en``, so all gates are open during shift. A gate that feeds more than a few flip-flops is followed by clock buffers from the tree builder, to keep the flip-flops' clock pins within the 50 ps clock transition limit.

Scan
~~~~

Apart from the reset synchronisers, all flip-flops are ``SDFHx*`` scan flip-flops. The flow stitches sixteen chains by placement: fifteen on ``clk`` (``scan_in[14:0]`` to ``scan_out[14:0]``) and one on ``pclk`` (bit 15). No chain ends on the first stage of a synchroniser. On the estimate of 10,000 flip-flops, with about 200 on ``pclk``, the fifteen ``clk`` chains hold near 650 flip-flops each, so one load takes about 6.5 us at 10 ns. Until the chains are stitched in the layout, ``scan_out`` reads 0.


Floorplan
---------

Outline
~~~~~~~

The outline follows from the estimated area at 48% utilisation and a width to height ratio of 1.3:1. The utilisation counts the macros with the cells.

.. list-table:: Area estimate
   :header-rows: 1

   * - item
     - arithmetic
     - area (um2)
   * - flip-flops
     - 10,000 x 0.365 (``SDFHx1``, 1.35 x 0.27 um)
     - 3,650
   * - other cells
     - 35,000 cells, the rest of the 7,000 um2 estimate
     - 3,350
   * - SRAM
     - 14 x 8.36 x 28 um (234 um2 each, from the LEF)
     - 3,280
   * - total
     -
     - 10,300
   * - core at 48%
     - 10,300 / 0.48
     - 21,500

The height is the square root of 21,500 / 1.3, about 129 um, and the width is 1.3 x 129, about 167 um. The floorplan rounded this to a die of 168.48 x 129.6 um, with the core inset by four rows (1.08 um) on each side. The outline is fixed at RTL freeze from the area measured by synthesis, at the same utilisation and ratio, and the positions in this section scale with it. The coordinates below are in um from the lower left corner of the core and are rounded to the estimate of 167 x 129 um.

The first synthesis measured 14,931 um2 of cells and macros (run r01 of the run records), about 1.45 times the estimate, and the plan's outline placed at 71% effective utilization and did not converge (run r02). The floorplan therefore takes its outline from the measured area in the same way.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b76a19d. Since then, an RTL change needs a reason from a report, a review or a failing test, and the run records name it. Three changes have been made. Commit 1ebf370 arbitrates both read cases of each input in parallel (run r15 of the run records, for the placed slack of the read state); it is proven equal to the frozen allocator (``tests/unit/allocator/equiv.sh``) and adds 201 um2 (1.2%) to synthesis, which the outline below absorbs. The second (commit 4f07a0d) keeps each output's link state and the room holds in allocator registers that no longer read the output port or the registered grant at the start of the loop (run r18 of the run records, for the placed slack of the output side and the send state), and synthesis is 66 um2 smaller. The third (commit a20d368) keeps each buffer manager's filler flags in allocator registers the same way (run r19 of the run records, for the placed slack of the filler flags). The allocator and the seven output ports together are proven equal to those of commit 1ebf370, and the buffer manager with a register on its filler flags' next value equal to that commit's buffer manager, at two, three and four VCs (``tests/unit/allocation_core/equiv.sh``).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - arithmetic
     - result
   * - cells and macros
     - synthesis of commit b76a19d (run r05 of the run records)
     - 16,957 um2
   * - core at 48%
     - 16,957 / 0.48
     - 35,327 um2
   * - core at 1.3:1
     - height sqrt(35,327 / 1.3), on the 0.27 um row and 0.054 um site grid
     - 214.434 x 164.97 um (35,375 um2)
   * - die
     - core plus four rows (1.08 um) on each side
     - 216.594 x 167.13 um (36,199 um2)

The flow sets this outline as a fixed die, and the scripts find every other position from it, so the macros, the keep-out and the pin order scale with it. The cells grow in placement and routing (repair, clock tree and hold buffers), so the routed utilisation is higher than 48%. The run records give it for each run.

Monitor keep-out
~~~~~~~~~~~~~~~~

The chip's aging and temperature monitor sits in a hole in the block. The hole is 6% of the outline at 1.25 to 1, centred 40% from the west edge and 55% up, and snapped to the placement sites and rows. On the outline fixed at RTL freeze (216.594 x 167.13 um) it spans x 60.588 to 112.698 um and y 71.01 to 112.59 um (52.11 x 41.58 um). It holds a hard placement blockage and routing obstructions on M1 to M4. The block's flit buses, its clock trunks and its power straps may cross it on M5 and above.

Macros
~~~~~~

Each input keeps its SRAM pair next to its own pins, with the macro pins facing the port's logic. The macro pins lie on the west face of an unmirrored ``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1

   * - input
     - SRAM placement
     - orientation
     - logic area
   * - X-, Y- (west)
     - one column of four against the west edge, x 0 to 8.4, 112 um tall
     - MY, pins facing east
     - a strip 26 x 56 um beside each pair
   * - X+, Y+ (east)
     - one column of four against the east edge, x 158.6 to 167
     - R0, pins facing west
     - a strip 26 x 56 um beside each pair
   * - Z+, Z- (north), injection (south)
     - two macros facing each other across a 30 um channel, a tile 46.7 x 28 um at the edge
     - MY on the left, R0 on the right
     - the channel, and the band between the tile and the keep-out

The strip width follows from one port's cells. Each SRAM input pin may need up to five hold buffers, because the macro's hold time is 50 ps (an estimate from its typical-only view). With 142 data and control inputs per macro, two macros and ``HB1xp67`` buffers of 0.058 um2 that adds at most 83 um2. The port then needs (800 + 83) / 0.65 = 1,360 um2 at 65% local density, and a strip of 26 x 56 um gives 1,456 um2, a margin of about 7%.

The packet link stores a 6-bit slot beside each route record, which adds 64 x 6 = 384 flip-flops (about 140 um2) to each input beyond that estimate. The port then needs (940 + 83) / 0.65 = 1,570 um2, 8% more than the strip holds, so the strips widen to about 29 um. Over seven inputs the links add about 980 um2, which raises the core to about 23,500 um2 and the outline to about 175 x 135 um at RTL freeze. The north tiles then have 175 - 2 x 37.4 = 100 um between the strips.

On the north and south edges a column of two would reach the keep-out, so the pair faces across a channel. The 30 x 28 um channel holds 546 um2 of cells at 65%. The remaining 340 um2 of the port's cells need about 520 um2 beyond the tile. On the north edge the band between the tile (y 101) and the keep-out (y 87) is 14 um high, 654 um2 per tile. On the south edge the band is 27 um high, and it also holds the allocator, near the centre of the grant wires.

The two north tiles, 93.4 um together, must fit between the west and east strips, which leave 167 - 2 x 34.4 = 98.3 um. Only about 5 um is spare. The flow's default macro halo of 10 um does not fit there, and it would also leave only 10 um of the 30 um channel. The floorplan therefore sets a halo of 1.08 um to the left and right of each macro and 0.81 um (three rows) above and below.

Each output port, with its crossbar slice and occupancy counters, is placed between its own pins and the centre. On the west the strips end at x 34.4 and the keep-out begins at x 47, so the X- and Y- outputs share a 12.6 um gap with the flit buses and spread above and below the keep-out. On the east there is 45.6 um between the keep-out and the strips, which takes the X+ and Y+ outputs and much of the crossbar wiring.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - bundles
     - pins
     - spacing
   * - west
     - ``xm_*``, ``ym_*``
     - 548
     - 235 nm over 129 um
   * - east
     - ``xp_*``, ``yp_*``
     - 548
     - 235 nm
   * - north
     - ``zm_*``, ``zp_*``
     - 548
     - 161 nm over each tile's channel (receive), 250 nm beside the tiles (transmit)
   * - south
     - ``inj_*``, ``ej_*``, ``apb_*``, clocks, resets, scan
     - 393
     - 425 nm

Each direction's receive and transmit bundles sit together, in bit order. On the north edge no pin stands over an SRAM: each Z port's receive pins lie over the channel of its tile, where its input register is, and its transmit pins over the free width beside the tiles, Z- west of its tile and Z+ east of its tile, with 2.1 um between the pins and the nearest SRAM edge. A pin over an SRAM reaches its cells only over the macro, where M1 to M4 are blocked and the SRAM's straps take M5, or through the rows above it, which hold no cells. With the Z+ transmit pins spread over the channel, the upper SRAM and the area beyond it, the Z+ output's logic lay on both sides of that SRAM, and global routing detoured some 320 nets across it (runs r18 and r19 of the run records). The SRAM sites come from one script, which the pin script reads before the macros are placed. The densest edges use about one track in four of M6 (64 nm pitch). The west and east pins cross the SRAM columns on M6 or reach the port registers through a gap between the edge and the column. Which of the two is used, and the pin layers, are set by the floorplan script and recorded in the hand-off LEF.


Clock tree and power grid
-------------------------

The ``clk`` root enters on the south edge. A buffered trunk on M6 and M7 carries it to about sixteen taps spread around the keep-out, with M5 used only for short drops, and the tree builder makes the leaves below the taps. Every clock net above the leaf buffers is routed on M5 to M7. The project's own clock-layer report measures any trunk wire below M5 beyond pin access, and it must find none. The SRAM clock pins (``rclk``, ``wclk``) hang on the register tree rather than on a tree of their own. ``pclk`` gets a small tree under the same layer rule.

.. list-table:: Clock targets
   :header-rows: 1

   * - item
     - target
   * - insertion delay, ``clk``
     - 350 ps at most
   * - skew, ``clk``
     - 80 ps at most
   * - transition on clock nets
     - 50 ps at most

The far gated branch was estimated at 320 ps, close to the insertion limit. The trees built so far come from the tree builder alone, without the trunk, and their latest register clock arrives later than that (run r06 of the run records). The flow builds them from SLVT buffers in clusters of up to 30 sinks and 60 um, and before it starts it swaps the RTL's RVT ``ICGx2`` gates for the SLVT ``ICGx4``, because every gate heads a branch of its own and its delay adds to every gated register. The SRAM clock pins are taken off the net while the tree is built. Each SRAM then gets a buffer of the leaf type beside its clock pins, fed from the net that feeds the nearest leaf buffer, so that it is clocked with the flops around it.

Rails run on M1 and M2. Sparse straps on M5 to M7 stay off the trunk tracks, and a dense mesh on M8 and M9 carries the current to the supply pins on M9. Each SRAM gets M5 straps across its M4 supply pins. The rails stop at the keep-out, while the straps on M5 and above continue over it. The static drop must stay within 2.5% of the supply on each rail (17.5 mV at the typical 0.7 V), with every SRAM counted at 3 mW (42 mW in all, an estimate).

.. list-table:: Layer use
   :header-rows: 1

   * - use
     - layers
   * - signal routing
     - M1 to M7
   * - clock nets above the leaf buffers
     - M5 to M7
   * - power
     - rails M1 and M2, straps M5 to M7, mesh M8 and M9, pins M9
   * - over the keep-out
     - M5 to M9 only


Timing budget
-------------

Corners and derates
~~~~~~~~~~~~~~~~~~~

Setup and hold are met at the aged slow corner (SS, 0.63 V, 100 C, at end of life) and at the fast corner. The slow corner adds 6% for aging to every late cell delay, on top of the 5% on-chip variation, in the setup and in the hold checks, so a late cell delay is scaled by 1.05 x 1.06 = 1.113. The fast corner has the 5% variation only. The SRAM has only a typical view and takes a 10% derate instead of 5%, so its 218 ps typical clock-to-output becomes 218 x 1.10 x 1.06 = 254 ps at the slow corner. This figure, and every SRAM figure below, is an estimate. A technology script writes these derates, the transition limits (100 ps on data nets, 50 ps on clock nets) and the clock layer rule from the installed PDK at build time.

At most 32% of the instances may be SLVT cells (the ``SL`` flavour).

Port budgets
~~~~~~~~~~~~

The period is 1,176 ps with 35 ps of setup uncertainty and 8 ps of hold uncertainty. The port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside, before setup or clock-to-output
   * - torus input pin to input register
     - 590 ps
     - 1,176 - 590 - 35 = 551 ps
   * - output register to torus output pin
     - 590 ps
     - 551 ps
   * - injection and ejection
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps
   * - APB on ``pclk``
     - 4.0 ns
     - 10,000 - 4,000 - 35 = 5,965 ps

The minimum input and output delays are 0, so each input path must meet hold with the data changing at the mean clock arrival.

Internal paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read to crossbar to output register
     - one cycle: 1,176 - 35 - 254 = 887 ps for the wire, the crossbar and setup. The worst path runs about 200 um, from a west tile to an east or north slice, and about 380 ps of slack is expected (estimate).
   * - buffer manager loop
     - one cycle
   * - allocator, occupancy and room loop
     - one cycle


Model checking
--------------

The credit and virtual cut-through protocol and the buffer manager's pipeline are model-checked in Murphi before their RTL is written. ``make model`` runs them outside CI.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
   * - ``model/murphi/link_credit.m``
     - one output, two inputs or three, two VCs in one class or in two, packets of up to 2 flits, a downstream buffer of 6 with 2 reserved per VC that can reset at any time, one flit and one credit on the pins, link times in clock cycles scaled down from the design
     - counts equal flits and credits outstanding, no credit counted for a flit that the counts do not hold, no such flit stored, no overflow, reserved slots kept, no grant beyond the room, packet order and framing on each VC, no packet granted ahead of a held packet of its class, no waiting request passed by more than one round of grants, every held packet granted, everything delivered
   * - ``model/murphi/buffer_manager.m``
     - one input, cycle by cycle, 4 slots, two VCs, early and missing tails, packets of up to 2 flits for two outputs, and in a second run of up to 3 flits for one output
     - every slot owned exactly once, no slot read and written in one cycle, an admitted flit always finds a slot, flits read in order and in frame, the granted record equal to the stored head, a packet that ends early read to its length with fillers and its owed slots freed, fillers only in the granted packet and never at its head

The link model leaves out errors and a reset of the router itself, and it writes only legal limits, because the refusal of an illegal pair is an APB matter. Its downstream can reset at any time, and it then discards the rest of a cut packet as a Quercus-RTR input does. The model times only the link, so the one-cycle allocator loop, the serve register and the bound of 9 cycles for a held packet are not modelled. Each input has one request at a time and never withdraws it. The model also fixes what a grant and a limit change in one cycle do, which is given in the section Flow control. The buffer manager model leaves out the credit return, the data of the filler flits and the allocator, whose grants it takes as free choices among the VCs with a packet waiting. Its reader takes a filler as soon as the VC fills, one cycle earlier than the allocator can when nothing else of the VC is stored.

Each model has switches that plant a fault, to show that the checker finds it. The link model has eleven (a limit change with counts above 0, no turn keeping, a strict room test, a hold never loaded, a hold that ends when its packet has room, a grant while the link is down, a credit counted while the link is down, counts kept while the link is down, a link that comes up with a packet open, a quiet time one cycle short, and a downstream that raises its ready one cycle early), and the buffer manager model seven (a slot freed in its read cycle, each of the four bypasses removed, a cut packet that marks the slot being read, and owed slots kept after a packet ends early).


Open items
----------

- The pin layers on the west and east edges are set by the floorplan script.
- The monitor's connections to the chip have no tracks in this floorplan. See the design review, row R14.
