Runs
====

Each run of the physical flow is recorded here, newest last. Setup figures are taken at the aged slow corner in the functional mode, and hold at the fast corner. Before the clock tree both use ideal clocks. Overflow is that of global placement, or of global routing once the design is routed. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - r01 ``base``
     - synthesis
     -
     -
     -
     -
     -
     - 14,931
   * - r02 ``base``
     - global placement on the planned outline, stopped
     -
     -
     -
     - 0.63
     -
     -
   * - r02 ``sized``
     - placement
     - -390.8
     - -179.2
     - -9.3
     -
     -
     - 17,182
   * - r03 ``base``
     - synthesis
     -
     -
     -
     -
     -
     - 15,472
   * - r03 ``base``
     - placement
     - -54.1
     - -0.21
     - -16.3
     - 0.099
     -
     - 17,569

r01 is the first synthesis of the whole router (run record r01). r02 is the first placement, first on the planned outline and then on one sized from the measured area (run record r02). r03 places the restructured allocator on a fixed outline with the flow's own constraints (run record r03).
