Runs
====

Each run that decided something has a record in this folder. Slack figures
are at the slow corner (1.08 V, 125 C) unless a column says otherwise; hold is
the worst of both corners. Flow figures come from the flow's own extraction,
sign-off figures from ``signoff run``. ``signoff.csv`` holds the figures of the
last recorded sign-off run, which ``signoff run`` compares with each new run.
``loops.rst`` (the accumulate loops of a routed layout) and ``latency.rst``
(each event's latency in every testbench run) are written by ``make loops``
and ``make latency``, and name the run and commit they come from.

.. list-table::
   :header-rows: 1
   :widths: 7 16 11 9 9 9 12 7 10 10

   * - run
     - design
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - commit
   * - r01
     - array cell alone
     - placement
     - +0.22
     - 0
     -
     -
     -
     - one cell
     - before the first
   * - r02
     - 10 and 11 columns
     - synthesis
     -
     -
     -
     -
     -
     - 101,098 and 108,152 cells
     - 94f1f04
   * - r03
     - 10 columns, turned strips
     - tree
     - -0.110 placed, +0.514 after the tree
     - -0.409 placed
     - +0.100
     - 38 edges over by one track
     -
     - core 4.80 mm2
     - before the flow's first
   * - r04
     - 11 columns, turned strips
     - global route (stopped)
     - -0.20 placed
     - -0.50 placed
     -
     - no pin access
     -
     - core 4.99 mm2
     - before 77abd05
   * - r05
     - 11 columns, flat strips
     - GDS
     - +0.25 (flow)
     - 0
     - +0.02
     - 220 tracks, 102 edges, none short
     - 0
     - core 4.99 mm2, 65% final
     - 77abd05
   * - s01
     - layout of r05
     - sign-off, decks not reached
     - -0.175
     - -0.175
     - met
     -
     - not run
     - core 4.99 mm2
     - 085c913
   * - r06
     - frozen outline, ECO stage
     - GDS
     - +0.161 (flow, after ECO)
     - 0
     - +0.094
     - 142 tracks, 91 edges, none short
     - 0
     - core 5.25 mm2
     - 58fe467
   * - s02
     - layout of r06
     - sign-off, decks not reached
     - met
     - 0
     - met
     -
     - not run
     - core 5.25 mm2
     - f6baf19
   * - r07
     - bounded tree skew, ECO slew margin
     - GDS
     - +0.186 (flow, after ECO)
     - 0
     - +0.094
     - 160 tracks, 92 edges, none short
     - 0
     - 3.17 mm2 of 5.25 mm2 core
     - b6c33c2
   * - s03
     - layout of r07
     - sign-off, SIGNOFF PASS
     - +0.153
     - 0
     - +0.084
     -
     - 0
     - 2.36 mm2 cells, die 5.35 mm2
     - b6c33c2
   * - r08
     - tree trial, skew bound 0.05 ns
     - GDS
     - +0.225 (flow, after ECO)
     - 0
     - +0.091
     -
     - 0
     - not kept
     - b6c33c2 with a changed CTS_ARGS
