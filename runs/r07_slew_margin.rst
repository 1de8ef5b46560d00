r07: slew margin in the ECO stage and a bounded tree skew
=========================================================

Run r06's layout with two changes: the tree builder's skew is bounded at
0.12 ns (``CTS_ARGS``), and the ECO stage repairs slew and capacitance with a
20% margin. The flow repeats exactly; the whole flow took about 6 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup
     - hold
     - notes
   * - placement
     - +0.36 ns
     -
     -
   * - global route
     - +0.14 ns
     -
     - 160 tracks over the adjusted capacity on 92 gcell edges, none short
   * - detailed route
     - +0.047 ns
     - +0.069 ns (fast)
     - by the ECO stage's extraction
   * - after the ECO stage
     - +0.186 ns
     - +0.094 ns (fast)
     - 0 router violations; final area 3.17 mm2 with the memories, 60% of
       the core

::

    ECO before: slow setup 0.047 ns, hold 0.129 ns
    ECO before: fast setup 2.137 ns, hold 0.069 ns
    ECO after: slow setup 0.186 ns, hold 0.211 ns
    ECO after: fast setup 2.137 ns, hold 0.094 ns
    loops: 132 cells, worst slack 0.813 ns (column 9, row 10), best 1.399 ns

With the extraction rules, no pin's slew exceeds 2.1 ns, against 2.40 ns on
the gather net before. The registers' clock arrivals at the slow corner span
1.82 to 2.04 ns, 221 ps from the earliest to the latest across the whole
block, gated branches included; the tree builder holds its own skew estimate
to 0.12 ns, and the wider spread comes from the clock-gated branches, which
it balances coarsely. This layout went to sign-off run s03.
