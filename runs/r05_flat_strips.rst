r05: flat strips, routed
========================

Eleven columns on the 2,643 x 1,888 um core with every strip flat, through the
tree, routing, fill and the GDS merge. The whole flow took 3.6 minutes on
eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - notes
   * - placement
     - -0.11 ns
     - -0.31 ns
     - utilization 63.7% (cells, scan flops and memories over the core)
   * - global route
     - 0
     - 0
     - worst slack +0.38 ns; 220 tracks over the adjusted capacity on 102
       gcell edges, none short of real tracks
   * - detailed route
     -
     -
     - 0 violations; 0 antenna violations
   * - final
     - 0
     - 0
     - worst slack +0.25 ns by the flow's own estimate

The floorplan check passed (memory places, orientations, pin sides, halos,
utilization, port sides, layers, 16 chains of 1,326 or 1,327 flops, the
synchronizer flops outside them, the scan enable tree).

This layout went to the first whole sign-off run, s01.
