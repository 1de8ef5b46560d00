r03: first placement at ten columns
===================================

The full design at ten columns was placed on the first floorplan, a core of
2,591 x 1,851 um with the plan's turned strips (the east activation bank, the
west weight bank and the two tile stores standing upright).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
   * - placement, slow corner
     - -0.110 ns
     - -0.409 ns
     -
   * - after the tree and repair
     - +0.514 ns
     - 0
     - +0.100 ns

All seven failing endpoints after placement were ``u_framer.out_data``, fed
from a release counter whose output drove 0.18 pF; the placement stage repairs
only slew and load. The worst accumulate loop had +0.540 ns. Global routing of
the placed design left 38 gcell edges one track over the adjusted capacity, in
the middle of the array and at ``u_act_bank0``'s pins, all with free tracks.

This run placed and timed the design; it did not route it, so the pin access
of the turned strips was not tried.
