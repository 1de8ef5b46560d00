r06: frozen outline with the ECO stage
======================================

The first layout after the RTL freeze: core 2,712 x 1,937 um from the
measured starting utilization, the memories' clock pins hung one buffer ahead
of the registers, scan chains ending on flops with a reset, a repair margin
of 0.2 ns after global routing, and the new ECO stage on the routed layout.
The whole flow took 5.3 minutes on eight threads and repeats exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup
     - hold
     - notes
   * - placement
     - +0.36 ns
     -
     - utilization 60.5% placed
   * - global route
     - +0.06 ns
     -
     - 142 tracks over the adjusted capacity on 91 gcell edges, none short
   * - detailed route
     - -0.413 ns
     - +0.062 ns (fast)
     - 0 violations, by the ECO stage's own extraction
   * - after the ECO stage
     - +0.161 ns
     - +0.094 ns (fast), +0.210 ns (slow)
     - 2 cells resized, 261 hold buffers, 41 hold resizes; 0 violations

::

    ECO before: slow setup -0.413 ns, hold 0.144 ns
    ECO before: fast setup 2.145 ns, hold 0.062 ns
    ECO after: slow setup 0.161 ns, hold 0.210 ns
    ECO after: fast setup 2.145 ns, hold 0.094 ns

The memories' clock pins now arrive 0.04 to 0.12 ns before the mean register
arrival of 1.72 ns, where the tree builder had put them 1.0 to 1.1 ns ahead.

The floorplan check, the routed checks (22 items at both corners and both
modes), the scan simulation through all 16 chains and the four-state
simulation of the final netlist passed. This layout went to sign-off run s02.
