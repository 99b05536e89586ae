Allocator loop registers with local copies (not kept)
====================================================

Run r05 showed the allocation loop's read and send registers placed next to the ports they drive, while the allocator's own next-state logic reads them too, so the loop's wire crossed the die twice. This trial gave each register that the allocator reads back (``read_valid``, ``read_head``, ``read_vc``, ``send_head`` and ``send_select``, 84 flip-flops) a copy that only the allocator reads, loaded exactly like the register that drives the port. Yosys merges equal flip-flops, so both registers of each pair were written in ``(* keep *)`` blocks; keep on the nets alone did not stop the merge. A yosys induction proof showed the changed allocator equal to that of commit b76a19d at 2, 3 and 4 VCs, and the bench's twelve runs passed with unchanged figures (head latency 5 cycles, permutation 1.0, uniform 0.789).

Flow variant ``rtl7`` synthesized the change (112,474 cells, 17,016 um2, 567 allocator flip-flops against 483) and placed it on the outline of r05 with 4 threads. Setup after placement improved by only 5 ps and TNS grew::

    setup at slow corner: WNS -154.2 ps, TNS -7520.4 ps (aged derates, OCV, 35 ps uncertainty)
    hold at fast corner before the clock tree: WNS -14.3 ps (ideal clocks)
    cells: 124445, 16289 um2 of cells, 3277 um2 of macros, 55.3% of the 35375 um2 core

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (b76a19d)
     - r09 (copies)
   * - setup WNS, TNS after placement
     - -159.6 ps, -4.82 ns
     - -154.2 ps, -7.52 ns
   * - cells after synthesis
     - 112,278
     - 112,474
   * - SLVT share
     - 10.3%
     - 9.1%

The worst path now starts at ``u_output_yp.room_length[0]`` beside the Y+ output and ends at ``u_allocator.send_tail[1]`` beside the X- output. Of its 1,262 ps, about 500 ps are buffers placed for wire. Both ends are registers that the output ports own or read, so the copies remove neither crossing. Closing the loop at this distance needs the room counts and the send state registered near the allocator as well, which for the send state means a cycle more between grant and crossbar.

The change was not kept, because 84 flip-flops for 5 ps do not pay for themselves. The figures of record stay at run r05 for placement and move to run r08 for the later stages.
