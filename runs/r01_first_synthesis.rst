First synthesis and the choice of NUM_VCS
=========================================

The first synthesis of the whole router (flow variant ``base``, ``NUM_VCS`` = 4, commit 13879f9) was run to count cells before the floorplan was sized. A second synthesis with ``NUM_VCS`` = 2 (variant ``vcs2``) measured what the VC count is worth.

.. list-table::
   :header-rows: 1

   * - variant
     - ``NUM_VCS``
     - cells
     - flip-flops
     - clock gates
     - area (um2, macros included)
   * - ``base``
     - 4
     - 92,809
     - 14,181
     - 944
     - 14,931
   * - ``vcs2``
     - 2
     - 82,941
     - 13,292
     - 944
     - 13,739

Lines from ``synth_stat.txt`` of ``base``::

       92809 1.49E+04 cells
       14181  4135.18   DFFHQNx1_ASAP7_75t_L
         944  261.507   ICGx2_ASAP7_75t_R
          14 3.21E+03   fakeregfile_64x64
    Chip area for module '\quercus_rtr': 14930.814800

The count is nearly twice the planned 50,000 instances, and well under the specification's ceiling of 100,000. The VC count moves it by only 11%, because most of the cells are in the per-slot arrays of the buffer managers (next pointers and packet links, 1,216 flip-flops in each input), which do not depend on the number of VCs. The packet link (64 x 13 bits in each input) is what the look-ahead of review finding R1 needs, as the buffer manager's model shows. 8,714 of the cells are buffers that ABC inserts.

``NUM_VCS`` stays at 4. Two VCs would save 11% of the cells but leave one VC per class at the injection port, where head-of-line blocking brings uniform random traffic close to the specification's 0.6 flit per cycle (the output port's unit test measured 0.692 at two VCs and 0.770 at four, before placement). The outline is sized from the measured area instead (run r02).
