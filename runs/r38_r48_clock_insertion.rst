Clock insertion delay from release 1.2 to release 1.3 (runs r38, r39, r48)
==========================================================================

The mean register clock insertion at the slow corner was 1.591 ns in release
1.2's routed layout (run r38), 1.962 ns after the tree when release 1.2's RTL
and flow were placed at 5.88 ns (run r39), and is 1.935 ns in release 1.3's
routed layout (run r48). The first two figures are not alike, since one is
routed and the other estimated. Here the three trees are compared at the same
stage, after the clock tree step with estimated wires, by ``make
clock-levels``. Run r38 was rebuilt to the tree from commit 7850a1b and gave
1.619 ns. The database of run r39 was rebuilt from commit f39e3bb and gave
1.962 ns, as recorded. Main rebuilt to the tree gave run r48's placement and
tree bit for bit (1.931 ns, 1.935 ns routed).

Trees by level
--------------

Slow corner, no derates, after the tree. Arrival is the mean at the outputs of
the level's cells.

.. list-table::
   :header-rows: 1

   * - level
     - r38 cells
     - r38 arrival (ns)
     - r39 cells
     - r39 arrival (ns)
     - r48 cells
     - r48 arrival (ns)
   * - 1
     - 1 (inv_8)
     - 0.092
     - 1 (buf_8)
     - 0.179
     - 1 (buf_8)
     - 0.194
   * - 2
     - 1 (inv_16)
     - 0.163
     - 1 (buf_16)
     - 0.498
     - 1 (buf_16)
     - 0.565
   * - 3
     - 1 (inv_16)
     - 0.239
     - 4 (buf_16)
     - 0.794
     - 4 (buf_16)
     - 0.868
   * - 4
     - 2 (inv_8, inv_16)
     - 0.374
     - 13, 4 gates
     - 0.990
     - 25, 10 gates
     - 1.103
   * - 5
     - 6 (buf_8, buf_16)
     - 0.609
     - 31, 4 gates
     - 1.146
     - 68, 22 gates
     - 1.292
   * - 6
     - 25, 5 gates
     - 0.813
     - 60, 6 gates
     - 1.325
     - 178, 101 gates
     - 1.473
   * - 7
     - 37, 11 gates
     - 0.996
     - 179, 112 gates
     - 1.515
     - 361, 25 gates
     - 1.673
   * - 8
     - 117, 69 gates
     - 1.172
     - 451, 25 gates
     - 1.783
     - 1,621, 4 gates
     - 1.885
   * - 9
     - 197, 64 gates
     - 1.289
     - 836, 11 gates
     - 1.842
     - 1,550
     - 1.937
   * - 10
     - 318, 13 gates
     - 1.430
     - 2,311 (buf_2: 1,654)
     - 1.962
     - 10
     - 1.949
   * - 11 to 14
     - 815, 1,971 (inv_2: 1,492), 735, 32
     - 1.538 to 1.639
     -
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - figure, slow corner after the tree
     - r38
     - r39
     - r48
   * - mean register insertion
     - 1.619 ns
     - 1.962 ns
     - 1.931 ns
   * - of which in cells, in wires
     - 1.417, 0.203 ns
     - 1.726, 0.236 ns
     - 1.661, 0.271 ns
   * - gated registers: to the gate, through it, below it
     - 0.920, 0.181, 0.518 ns
     - 1.173, 0.183, 0.607 ns
     - 1.129, 0.197, 0.606 ns
   * - levels, clock gate levels (mean)
     - 14, 6 to 10 (8.43)
     - 10, 4 to 9 (7.13)
     - 10, 4 to 8 (5.94)
   * - cells between a gate and its registers
     - 4.45
     - 3.36
     - 3.34
   * - buffers and inverters, area
     - 4,096, 41,811 um2
     - 3,725, 52,901 um2
     - 3,657, 51,054 um2
   * - cell delay of a leaf level
     - 0.12 to 0.13 ns (inv_2)
     - 0.19 ns (buf_2)
     - 0.19 ns (buf_2)

Cause
-----

Run r38's tree is built from inverters and buffers, run r39's and r48's from
buffers alone. Of the 0.343 ns from r38 to r39, 0.310 ns is cell delay and
0.033 ns wire, and 0.253 ns comes above the clock gates and 0.089 ns below
them. A buffer level costs 0.15 to 0.19 ns at the slow corner and an inverter
level 0.10 to 0.13 ns, so the buffer tree is four levels shallower and still
later. The clock net's wire, the clock gates' own delay and the sink
clustering (8 loads a leaf in both) hardly changed. No hold or repair buffer
stands on a clock net in any of the three: every cell on the walk is a tree
buffer, a clock gate or a memory clock buffer. The tree builder's own range in
r39 (1.893 to 2.000 ns) already holds the mean after the repair.

The period itself decides the cell family. The tree builder was run alone on
each placement at each period, with the flow's settings:

.. list-table::
   :header-rows: 1

   * - placement
     - at 6.45 ns
     - at 5.88 ns
   * - r38 (synthesized at 6.45 ns)
     - 1.557 to 1.681 ns, 14 levels, inverters and buffers
     - 1.743 to 1.868 ns, 10 levels, buffers alone
   * - r39 (synthesized at 5.88 ns)
     - 1.608 to 1.708 ns, 13 levels, inverters and buffers
     - 1.893 to 2.000 ns, 10 levels, buffers alone

At 5.88 ns the tree builder keeps to the buffer family unless its cell list is
given, and reports that this adds 15% (r39) and 21% (r48) to the tree's
latency. That accounts for 0.19 to 0.29 ns. The placement and synthesis at
5.88 ns add 0.04 to 0.14 ns more. The higher clock network power of release
1.3 (22.19 mW against 19.91 mW by frequency) goes with the buffer tree, whose
cells have 22% more area than release 1.2's, though power was not estimated
here.

Release 1.3 against r39 is 0.031 ns earlier. Its gates stand higher (mean level
5.94 against 7.13), its cells are 0.065 ns faster, and its wires 0.035 ns
slower, where the memory clock branches lengthen the trunk nets they tap.

Trials
------

Each trial rebuilt the tree of run r48's placement (main at 093d549) with the
flow's tree step and hooks, then ran ``make clock-levels``, ``make
clock-arrivals-cts`` and, for the first two rows, ``make endpoint-classes
ENDPOINT_STAGE=4_cts``.

.. list-table::
   :header-rows: 1

   * - tree
     - mean, slow
     - spread, slow
     - spread, fast
     - memory lead after derates, slow
     - buffers and inverters
   * - release 1.3's settings
     - 1.931 ns
     - 0.143 ns
     - 0.102 ns
     - 0.496 to 0.624 ns
     - 3,657, 51,054 um2
   * - inverters and buffers listed (``-buf_list``)
     - 1.627 ns
     - 0.250 ns
     - 0.168 ns
     - 0.498 to 0.609 ns
     - 4,005, 43,090 um2
   * - the same with ``-max_skew 0.06``
     - 1.842 ns
     - 0.261 ns
     - 0.227 ns
     - 0.492 to 0.613 ns
     - 4,173, 58,364 um2
   * - the same with buffers driving the leaf clusters
     - 1.979 ns
     - 0.171 ns
     - 0.150 ns
     - 0.571 to 0.623 ns
     - 3,941, 50,166 um2
   * - the same with buf_16 at the root and in the trunk
     - 1.962 ns
     - 0.158 ns
     - 0.140 ns
     - 0.504 to 0.621 ns
     - 3,683, 72,376 um2
   * - inverters, each memory branch fed by a copy of its tap net's driver
     - 1.644 ns
     - 0.214 ns
     - 0.146 ns
     - 0.507 to 0.604 ns
     - 4,015, 43,460 um2
   * - the same with a buf_4 copy
     - 1.680 ns
     - 0.199 ns
     - 0.125 ns
     - 0.541 to 0.760 ns, two memories over the 0.7 ns advance
     - 4,016, 43,270 um2

With inverters allowed the tree builder alone spreads the registers 0.143 ns
(1.501 to 1.644 ns). The memory clock step then adds 0.107 ns. An inverter
level is fast, so the output-gate nets lead by only 0.34 to 0.41 ns after
derates, and the step climbs one to three nets up into the trunk. Each memory
buffer stands on its clock pin, about 1,000 um from the trunk, so a tapped
trunk net grows, for example ``clknet_leaf_1_clk`` from 1,218 to 2,239 um with
three memories on it, and every register below comes up to 0.11 ns later
(``u_tile_store0.u_write_gate``, 1.743 ns). Setup and hold after the tree met
in both of the first two rows: no endpoint below +0.30 ns for setup at the
slow corner, and hold at the fast corner at least +0.078 ns (r48's settings)
and +0.094 ns (inverters), both on scan inputs.

No setting held the spread, so the flow is unchanged. Allowing inverters is
worth 0.30 ns of insertion and about 8,000 um2 of tree cells, but only with a
memory clock step that leaves the trunk nets' length alone.

Not checked
-----------

Nothing was routed, and no sign-off ran on any trial. Power was not estimated.
The leads at the fast corner (0.196 to 0.261 ns with inverters, 0.206 to 0.272
ns with release 1.3's settings) have no limit in the clock report and were not
judged. The copy variants were tried once each, on one placement.
