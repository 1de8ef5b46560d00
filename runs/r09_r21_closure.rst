r09 to r21: corridors, transition limits, clock trunks and tree sizing
======================================================================

These runs closed what run r07 left open: 160 tracks over the global router's
adjusted capacity on 92 gcell edges, a register clock spread of 0.211 ns
against the plan's 150 ps, and data transitions of up to 1.96 ns. Runs r09 to
r14, r19, r20 and r21 went through the whole flow on eight threads; r15 to r18
were trials on four threads, so their figures differ a little from what eight
threads give. Runs r20 and r21 change only the ECO stage of run r19's routed
database. Run r21 is the layout of sign-off run s06.

Congestion
----------

The congestion report of run r07 puts 68 of the 92 edges in the two gcell
columns at the west edge and over ``u_tile_store1``, across the height of that
strip. The nets there are the read data, write data and masks of
``u_tile_store0`` and ``u_act_bank0``, whose wrapper registers sit in the
channels above ``u_tile_store1`` while the compressor and the gather lie below
it. Flush with the core edge, the strip left them the 10 um die margin and
Metal5 over the memory, where a gcell has one free track. The rest were single
tracks at the inner ends of the three stacks and at the mouth of the
north-east channel. No edge lay over the power grid's via stacks away from the
memories, so the grid was left as it was.

.. image:: r07_congestion.png
   :width: 45%

.. image:: r21_congestion.png
   :width: 45%

Commit b6c33c2 (run r07) on the left, run r21 on the right. Memories are drawn
in blue, overflowing horizontal edges in red and vertical edges in orange, each
drawn larger than its gcell. Both pictures come from
``scripts/congestion_map.py``. The layout of run r07 no longer existed, so its
picture comes from commit b6c33c2 built again on four threads up to global
routing, which left 114 tracks on 62 edges in the same places.

Run r09 moved the three stacked strips 20 um off the core edge and kept the
corridor free of cells. The west edge fell from 68 edges to 17, but the
west pins, which the pin script placed up to the lowest strip flush with the
edge, now reached past the moved strips into the corridor. Run r11 kept them
below the west column, which left 4 tracks on 4 edges: one at the mouth of
the north-east channel and three beside the south-west stack. Run r12 held
the last 60 um of each channel at half density, which changed nothing (5
tracks on 5 edges), and run r13 widened every channel from 80 to 100 um,
which let the placer fill the channels with more logic and gave 264 tracks on
173 edges at the channel mouths. Neither was kept.

Run r15 let global routing take TopMetal1 at its real capacity, since the
layer holds no pins and the router subtracts the supply straps itself (1 track
on 1 edge after repair). Run r16 moved every strip of the outer columns, not
only the stacked ones, 20 um off the core edge, so that both strips of a stack
end level and neither narrows its channel's mouth (1 track on 1 edge). The
last edges sit at the west mouth of the channel between ``u_act_bank2`` and
``u_act_bank3``, where the channel's own nets leave beside the array column
nets of the cells placed in it. Run r19 widened the channels to 90 um, which
left 11 tracks on 11 edges before repair and 3 on 3 after it, the same as the
80 um channels of run r18, so the residue is not the channel's height. Every
edge has free tracks and detailed routing ends with no violation. The item
stays open in ``signoff/pending``, and ``make targets`` reports it.

Clock tree
----------

``scripts/clock_arrivals.tcl`` split run r07's spread by branch: the ungated
tree alone spread over 0.190 ns, and every clock gate's branch lay within
it. The earlier view that the gated column branches caused the spread was
wrong. Comparing the tree builder's estimate at the tree stage with the routed
layout, the leaf buffers' inputs arrived 40 to 155 ps earlier once routed, by
an amount that grew from north to south, while each leaf stage kept its
estimate within 20 ps. The trunks had been priced on the layers the tree
builder expects and routed on whatever the router chose.

Run r09 also showed a hazard in the memory clock hook. With the transition
limit the tree builder built some gated branches from inverter pairs, and the
hook hung ``u_weight_bank2``'s clock pin on the nearest leaf's input, an
inverted net behind a clock gate. The memory read was then launched on the
falling edge (slow setup -2.749 ns), and the memory was clocked only while that
gate was open. The hook now takes only buffer leaves whose input traces back
to ``clk`` through buffers alone, and the arrival report fails a memory pin
that is late or not on the ungated tree.

Run r10 routed the trunks on Metal4 and Metal5 only, the layers they are
priced on. The routed arrivals then stayed within 84 ps of the estimate for
99% of the leaves and the spread fell to 0.185 ns. Run r11 added a tighter
bound, ``-max_skew 0.08``, which raised the insertion delay by 0.25 ns and
gave 0.210 ns, and was not kept.

Run r17 sized the leaf buffers beyond the 1st and 99th percentiles in the ECO
stage, each parent net's leaves together, and gave 0.104 ns. On run r19's tree
the same sizing left 0.220 ns: whole subtrees in the south-west channels were
late behind ``sg13g2_buf_2`` branch buffers driving seven or eight leaves over
150 um or more (``clkbuf_9_4__f_clk``, 0.27 ns for its stage), and a larger
leaf only loaded the branch above it. The ECO stage of run r20 therefore sizes
the branches whose whole subtree lies on one side of the median first, the
inverters of the gated branches within their own family, and accepts a change
only where the range of all registers does not widen. One leaf net, resized
and routed again, came out 544 um long against 271 um before, around
``u_act_bank3``, so the stage measures and sizes once more on the new wires
before the final route. That gave 0.134 ns at the slow corner.

Sign-off run s05 on run r20 then failed its clock check: 3 register clock pins
reached 164 ps at the typical corner against the bar of 150 ps, behind leaves
that the sizing had made weaker (0.272 ns at the slow corner), and the clock
pin of ``u_tile_store0`` reached 0.310 ns against the constraints' 0.3 ns. Run
r21 holds the leaves to 0.20 ns and the rest of the tree to 0.28 ns at the
slow corner, since 150 ps at the typical corner matched 0.23 ns at the slow one
on run r20, and sizes up every tree cell beyond these first. The clock pins
then reach 127 ps at the typical corner, and the spread is 0.156 ns, because
the two earliest subtrees can no longer be slowed by weaker leaves. The item
stays open in ``signoff/pending``.

Signal transitions
------------------

The constraints of both modes hold data to 1.0 ns and the clock to 0.3 ns
(Tanzanite-RTP physical design, section Signal transitions). The worst transitions at the
slow corner, read from the sign-off reports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst transition
     - run r07, no limit
     - run r21
   * - data
     - 1.955 ns (``_126365_/B``)
     - 0.887 ns (``rebuffer24824/A``)
   * - clock
     - 0.267 ns (``u_weight_bank2`` clock pin)
     - 0.260 ns (``clkbuf_leaf_675_clk/A``)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 7 33 14 13 13 11 9

   * - run
     - change
     - overflow after repair (tracks, edges)
     - register spread, slow / fast
     - slow setup, fast hold after ECO
     - kept
     - commit
   * - r07
     - before
     - 160, 92
     - 0.211 ns
     - +0.186, +0.094 ns
     -
     - b6c33c2
   * - r09
     - 20 um corridors, transition limits
     - 38, 33
     - 0.218 ns
     - -2.749 ns (memory clock)
     - corridors, limits
     - abdff78
   * - r10
     - memory clock on buffer leaves, trunks on Metal4 and Metal5
     - 33, 31
     - 0.185 ns
     - +0.429 ns
     - yes
     - abdff78
   * - r11
     - west pins below the west column, ``-max_skew 0.08``
     - 4, 4
     - 0.210 ns
     - +0.391 ns
     - pins only
     - abdff78
   * - r12
     - half density at the channel mouths
     - 5, 5
     - 0.192 ns
     - +0.272 ns
     - no
     -
   * - r13
     - 100 um channels
     - 264, 173
     -
     -
     - no
     -
   * - r14
     - r10 with the pins of r11
     - 6, 6
     - 0.180 / 0.111 ns
     - +0.328, +0.094 ns
     - layout of s04
     - abdff78
   * - r15
     - TopMetal1 at its real capacity
     - 1, 1
     -
     -
     - yes
     - cbb363c
   * - r16
     - outer columns 20 um off the edge, stacks end level
     - 1, 1
     - 0.157 / 0.098 ns
     - +0.435 ns
     - yes
     - dbc5c3a
   * - r17
     - ECO sizing of the clock leaves
     - 1, 1
     - 0.104 / 0.080 ns
     - +0.443, +0.092 ns
     - yes
     - 43d9a94
   * - r18
     - memory clock pins below the fanout limit, port nets kept from repair
     - 3, 3
     -
     - +0.440, +0.095 ns
     - yes
     - 96e30aa
   * - r19
     - 90 um channels, eight threads
     - 3, 3
     - 0.220 / 0.104 ns
     - +0.442, +0.094 ns
     - yes
     - b02b1c8
   * - r20
     - ECO sizing of branches and leaves in two rounds
     - 3, 3
     - 0.134 / 0.100 ns
     - +0.351, +0.087 ns
     - layout of s05
     - 8936502
   * - r21
     - clock leaves held to 0.20 ns, the tree to 0.28 ns
     - 3, 3
     - 0.156 / 0.114 ns
     - +0.366, +0.094 ns
     - layout of s06
     - a459946

Sign-off run s04 on run r14 was stopped before its end. Its electrical check
had failed on two items, a fanout of 9 on a clock leaf net to which the memory
clock hook had added a memory pin, and ``in_data[50]``, whose port net timing
repair had rebuilt onto logic; run r18 mended both. Its other checks up to
that point passed.

Open
----

The register clock spread stays over the plan's 150 ps at the slow corner, and
3 tracks on 3 gcell edges stay over the adjusted capacity of global routing.
Both are listed in ``signoff/pending`` with their causes.
