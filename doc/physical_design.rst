Tanzanite-RTP physical design
=============================

``tanzanite`` is hardened flat in IHP SG13G2 with the OpenROAD flow scripts
and the project's own hooks in ``flow/``. The outline, the memory places, the
pins, the power grid, scan, the clock tree and the spare cells are set by the
scripts named below. Figures name the run in ``runs/`` that measured them.

Outline
-------

The RTL was frozen with ``COLUMNS`` at 11, and the outline was then fixed from
the measured starting utilization. At the floorplan stage, after the scan
flops have been swapped in, the standard cells take 2.323 mm2 and the ten
memories 0.932 mm2 (run r05, 65.3% of a 2,643 x 1,887 um core). At the
required 62% the core is therefore 3.255 / 0.62 = 5.25 mm2, which at 1.4:1 is
2,712 x 1,937 um. A margin of 10 um on each side gives a die of 2,732 x
1,957 um, 5.347 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core
     - 2,712 x 1,937 um (5.253 mm2), aspect ratio 1.40; 2,711.5 x 1,935.4 um
       once snapped to the rows and sites
   * - die
     - 2,732 x 1,957 um (5.347 mm2)
   * - memories
     - ten strips of 784.48 x 118.78 um, 0.932 mm2 in all
   * - halo
     - 10 um round every memory, with no rows under it
   * - routing layers
     - Metal2 to TopMetal1 for signals; TopMetal2 is left to the chip

Memory places
-------------

A memory's signal pins are Metal2 shapes on one long edge. In a turned strip
they run across the Metal2 tracks and the router finds no access to them
(run r04), so every strip lies flat, in R0 with its pins south or in MX with
its pins north. The north row holds the activation banks that feed the column
inputs of the array, and the south row the weight banks that feed its row
inputs. The other four strips stack on the corner strips, each 90 um below or
above the strip it stacks on. The channel carries the pins and wrapper
registers of the outer strip.

The nets of a channel leave it at both ends, and the nets of a strip beyond a
stack pass the stack at its ends too. At the core edge the stacks once stood
flush, with only the die margin beside them, and global routing then left 160
tracks over capacity on 92 gcell edges, two thirds of them beside
``u_tile_store1`` (run r07). Every strip of the two outer columns now stands
20 um clear of the core edge, and ``flow/macros.tcl`` keeps that corridor free
of cells. At about 2.5 vertical tracks per micron on Metal2 and Metal4, after
the routing adjustments, the corridor adds some 50 tracks at each end, five
times the shortfall that run r07 showed there. Both strips of a stack end
level, so that neither narrows the mouth of the channel between them.

The channels are 90 um high. In each stack one strip faces the channel with
its pins and the other turns its back on it. The placer takes a strip as open
to wires, so it filled the back half of a channel with the registers of the
strip behind it (the transport stage of ``u_tile_store1`` and of
``u_weight_bank3``, the write data and mask registers of ``u_act_bank3`` and
``u_tile_store0``) and with logic shared with the strip across, whose nets
then went round or over the strip. At 5.88 ns the timing repair adds enough
such nets that global routing left 218 tracks over the adjusted capacity on
160 gcell edges (run r40), most of them in the corridor west of
``u_tile_store1`` and at the mouths of the channels below ``u_weight_bank3``
and ``u_act_bank2``. ``flow/macros.tcl`` therefore keeps the back half of
every such channel free of cells, and the pin-side half holds the registers of
the strip that faces it. Global routing of run r44 then leaves no edge over
capacity. ``make targets`` reports the overflow, and an overflow would stay
open in ``signoff/pending``.

Global routing keeps half of each gcell's Metal2 tracks for the cells' pin
access, half of Metal3's and 15% of Metal4's and Metal5's
(``flow/route_layers.tcl``). Under each TopMetal1 strap the supply via stacks
of every row leave a gcell 8 to 10 of its about 19 vertical tracks. At the
mouth of the channel between ``u_weight_bank0`` and ``u_weight_bank1``, where
the weight row select of the array's feeder gathers the four weight banks'
read data at up to 92% local density, such an edge came one track over the
adjusted capacity in runs r67, r69 and r70, always after the repairs of the
global-route stage, with all of its raw tracks free. Three attempts did not
close it (release 1.6 run record), and the release layout keeps it open.

Positions are the lower-left corners, derived in ``flow/macro_places.tcl``
from the core edges as the floorplan snaps them to the rows and sites
(``left`` = 10.08, ``bottom`` = 11.34, ``right`` = 2,721.60, ``top`` =
1,946.70 um), the strip size, the 90 um channel and the 20 um corridor. The
three strips of a row are 159.04 um apart. The placer puts each strip within 0.42 um of its place,
on the site grid.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - memory
     - x, y (um)
     - orientation
     - pins face
   * - ``u_act_bank0``
     - 30.18, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank1``
     - 973.86, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank2``
     - 1,917.54, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank3``
     - 1,917.54, 1,619.14
     - R0
     - south, below ``u_act_bank2``
   * - ``u_tile_store0``
     - 30.18, 1,619.14
     - R0
     - south, below ``u_act_bank0``, onto the compressor and the gather
   * - ``u_tile_store1``
     - 30.18, 1,410.36
     - R0
     - south, onto the compressor and the gather
   * - ``u_weight_bank0``
     - 30.18, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank1``
     - 973.86, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank2``
     - 1,917.54, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank3``
     - 30.18, 220.12
     - MX
     - north, above ``u_weight_bank0``

Pins
----

``flow/pins.tcl`` places the pins on Metal3 tracks in its own order, from the
middle of each edge outwards. The west pins (``clk``, ``rst_n``, ``scan_en``,
``scan_in``, ``in_valid``, ``in_ready``, ``in_data``) lie between the middle of
the west edge and 20 um below the lowest strip of the west column, with their
middles at y = 981.1 to 1,388.1 um, so that their nets do not fill the corridor
beside the column. The east pins (``out_ready``, ``out_valid``, ``out_last``,
``out_data``, ``scan_out``) lie between 20 um above the south-east strip and
the middle of the east edge, at y = 155.0 to 973.6 um. No
pin stands behind a memory. ``make views`` writes the pin order file.

Power grid
----------

TopMetal2 belongs to the chip, so the kit's stock grid is not used.
``flow/pdn.tcl`` builds Metal1 rails along the rows and TopMetal1 straps 3 um
wide at a 35 um pitch, which are the block's supply pins, with stacked vias
from the rails to the straps. Every memory strip has its Metal4 supply bars
(``VDD!``, ``VDDARRAY!``, ``VSS!``) running north-south, so one macro grid of
Metal5 straps, 2 um wide at a 20 um pitch, crosses them and joins the
TopMetal1 straps above. Both memory supplies join ``VDD``.

Clocking
--------

``clk`` is the only clock. The tree is built by the flow's tree builder for
the registers and clock gates alone: ``flow/memory_clocks.tcl`` takes the
memories' clock pins off the clock net before the tree is built, and
``flow/cts.tcl`` then gives each memory clock a branch of its own. A
``sg13g2_buf_16`` is driven from the net that clocks the memory's
output-register gate, so that the memory and its output registers share the
tree down to that gate and the memory leads them by the gate and its
subtree, less the branch. The buffer stands beside the driver of the net that
it taps and drives the wire to the memory's clock pin on a net of its own, so
that the tree's net gains one short stub. Until release 1.3 it stood at the
memory's clock pin, and the tapped net ran about 1,000 um further to reach it,
which made the registers on that net late: on release 1.4's netlist the
memory branches added 0.08 ns to the tree builder's spread that way (run
r51). Where the tapped net already has the fanout limit of 8 loads, or the
lead after the constraints' derates stays below ``MEMORY_CLOCK_LEAD``
(0.45 ns), the buffer moves up the tree one net at a time. The tap always lies
above the gate, on the ungated tree. A tap whose lead before derates exceeds
``MEMORY_CLOCK_LEAD_MOST`` (0.60 ns) gets further buffers in series beside
the first, as long as the lead after derates stays at ``MEMORY_CLOCK_LEAD``.
Routing makes the registers later than the tree step prices them, while a
branch keeps its time, and in run r67 two memories came to lead the
registers' mean by 0.75 ns. The ECO stage therefore adds a buffer ahead of
the branch buffer, on the extracted wires, while a memory leads the mean by
more than ``MEMORY_CLOCK_ADVANCE_MOST`` (0.65 ns) and its output registers
keep ``MEMORY_CLOCK_LEAD`` after derates. The tree's nets are routed on Metal4 to TopMetal1.
TopMetal1 is the one vertical layer above a memory, and without it a leaf net
whose loads lay on both sides of ``u_tile_store0`` went round the strip on
227 um of wire and its two output gates came 0.2 ns late (run r44). The lead that
the read path needs and the advance that the memory's inputs allow are
derived in Tanzanite-RTP specification, section Memory clock advance.

Until release 1.2 each memory clock hung on the input of the nearby free leaf
whose arrival lay nearest 0.2 ns before the free registers' mean. Run r34
clocked two memories 0.58 and 0.66 ns early that way, because their nearest
free leaves hung high in the tree, and run r09 clocked one on the falling
edge through an inverted net behind a clock gate. At 5.88 ns the same search
hung the memory clocks late, at 1.80 to 1.87 ns against a leaf aim of
1.738 ns, and after the tree the memory read class had 513 endpoints below
zero, the worst -1.268 ns at ``u_act_bank0`` (run r39). With the designed
branches none is below zero after the tree (run r40).

The tree builder may spend up to a tenth of the period on skew for timing
unless it is bounded, so the tree is built with ``-max_skew 0.08``. With
0.12 ns, release 1.4's netlist got a tree of 153 ps skew from inverters and
buffers (run r50) and of 182 ps from buffers alone (run r51), against 122 ps
for release 1.3's. The builder chooses the cell family by itself. It kept to
buffers alone for release 1.3's layout and for release 1.4's (run r58, 99 ps
of skew), and took inverters as well on the placements of runs r50 and r54.
Its trunk nets, which reach no register, are routed on Metal4 and Metal5 only, the
layers on which the tree builder prices them. Routed on any layer, the trunks
came out 40 to 155 ps faster than priced, by an amount that changed across the
die, and the routed tree lost the balance that the tree builder had computed
(runs r07 and r10). Clock gates (``tz_clock_gate``) are driven by the tree like
registers, and the tree builder builds a branch below each of them and
balances it against the free tree. In release 1.2, 162 gates drive 20,524 of
the 21,399 registers (Tanzanite-RTP specification, section Clocks and clock
gating). After the tree the constraints are read again with
the tree built, so that the port budgets count from the mean clock arrival, and
timing is repaired at both corners.

Even so, the routed tree of run r19 spread the registers' arrivals over
0.220 ns at the slow corner, nearly all of it in the ungated tree. Whole
subtrees were late where the tree builder had left a branch buffer of the
smallest sizes to drive seven or eight leaves spread over 150 um or more, and
sizing the leaves alone could not move them, because each larger leaf loaded
the branch above it. The ECO stage (``flow/eco.tcl`` with
``flow/clock_leaves.tcl``) therefore sizes the tree on the extracted wires of
the routed layout, one size step at a time and each buffer or inverter within
its own family. It first sizes up every tree cell whose loads see more than
the transition limits of the next section, then sizes the branches whose whole
subtree lies on one side of the registers' median, then the leaves beyond the
1st and 99th percentiles. A leaf counts the registers behind the clock gates
on its net as its own, since a leaf that reached four spare sets' gates over
about 550 um of wire brought their flops in 15 ps after every other register
(run r69). A change stands only if it pulls that end of the
parent net's registers in, does not widen the range of all registers and keeps
the cell's loads within those limits. The nets of a resized cell are routed again,
and one of them came out twice as long as before, around a memory, so the
stage measures and sizes a second time on the new wires before the final
route. Hold buffers split nets after the electrical repair, and the router can
take a repaired net or its neighbours round a memory, so after each round's
timing repair the slews are repaired again, and after the second round the
stage repairs them on each route's extracted wires until the worst keeps half
of the 20% margin (runs r34 to r38).

``make targets`` reports the registers' clock arrivals for the ungated tree and
each gate's branch, and each memory's advance, from the routed layout with the
kit's extraction rules (``scripts/clock_arrivals.tcl``). In release 1.2 (run
r38) the registers spread 0.215 ns at the slow corner and 0.136 ns at the fast
corner. The earliest are the eight address registers that each memory
wrapper's access gate drives without a buffer (1.488 ns), and the latest the
output registers of ``u_weight_bank0`` (1.703 ns). The memories lead the free
tree by 0.136 to 0.232 ns.

In the routed layout of release 1.3 (run r48) the registers spread 0.138 ns
at the slow corner, from 1.861 to 1.998 ns, and 0.095 ns at the fast corner,
within the plan's 150 ps. The memories lead their own output registers by
0.515 to 0.632 ns after derates and the free tree by 0.537 to 0.670 ns at the
slow corner. On the tree of run r40, before the memory branches were bounded
and before the tree's nets could take TopMetal1, the spread was 0.194 ns after
the tree and 0.265 ns after routing.

The rest of this section and the table below are those of release 1.0. The
plan holds the registers within 150 ps. Run r21 meets that at the fast corner and misses it
by 6 ps at the slow corner. The earliest registers lie in two subtrees whose
leaves are already the weakest that keep the registers' clock pins within
sign-off's 150 ps at the typical corner, one of them behind the branch buffer
that was sized up for the clock pin of ``u_tile_store0``. With weaker leaves
run r20 spread over 0.134 ns but broke that bar at three pins. The gated
branches lie inside the ungated tree's range. The item stayed open in
``signoff/pending`` until release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run r21, no derates)
     - slow corner
     - fast corner
   * - mean register arrival (insertion delay)
     - 1.564 ns
     - 0.688 ns
   * - latest register arrival
     - 1.623 ns
     - 0.747 ns
   * - register arrival spread
     - 0.156 ns
     - 0.114 ns
   * - ungated tree spread
     - 0.145 ns
     - 0.092 ns
   * - memory clock advance on the mean
     - 0.195 to 0.296 ns
     - 0.077 to 0.136 ns

Signal transitions
------------------

The cells' delay tables are characterized for input transitions up to 2.5 ns,
but sampled at 0.64 and 1.26 ns at the top, and the memories allow 1.0 ns at
their inputs. A data transition of about one sixth of the period (0.98 ns at
5.88 ns) is the usual ceiling for crosstalk and power at this node, so data is
held to 1.0 ns, which also keeps every timing arc inside its tables. The clock
is held to 0.3 ns, about a twentieth of the period, below the 0.33 ns point of
the register tables, so that clock-to-output and setup stay where the tables are dense.
Both limits stand in the constraints of both modes, and the flow and the ECO
stage repair to them with a margin of 20%. Sign-off holds the registers' clock
pins to 150 ps at the typical corner, and on run r20 that matched 0.23 ns at
the slow corner, so the ECO stage holds the clock leaves to 0.20 ns and the
rest of the tree to 0.28 ns there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - worst transition (slow corner)
     - run r07, no limit
     - run r21
   * - data
     - 1.96 ns
     - 0.887 ns
   * - clock
     - 0.27 ns
     - 0.260 ns

Scan
----

``flow/scan_swap.tcl`` swaps every flip-flop but the two of the reset
synchronizer for its scan twin after the floorplan and joins the scan enable.
``flow/scan_stitch.tcl`` stitches 16 chains by location after global
placement, in east-west bands that snake north and south, each ending on the
flop with a reset nearest to its scan output, so that the scan outputs are
known from reset on. Each scan input and output passes one buffer, which the
stitch places, since placement buffers the ports before the chains exist and
hold repair does not work on a port's own net. Timing-driven placement
rebuilds the paths to the ports and took away the buffers that it had put at
them, so in runs r54 to r57 every output was driven from 250 to 450 um inside
the die and the hand-off timing models read some east outputs up to 8.5 ps
early. The stitch therefore puts a buffer back at each signal port's pin and
marks the port's net as not to be touched. Until release 1.3 the chains
were stitched on a rough placement of their own, which placement then
changed, and links from a memory channel's mouth to registers up to 800 um
inside it crowded the mouth (run r48). The flow repairs the shift paths together with the
function paths because its constraints leave ``scan_en`` free.

Memory read budget
------------------

At the slow corner the memory's access time is 5.15 to 5.46 ns over its
Liberty tables, 5.49 ns with the late derate at the operating point of the
read path (Tanzanite-RTP specification, section Memory and register figures).
That leaves no room for logic, so the wrapper registers the read data at the
macro, and the floorplan keeps the output registers in the channel at the pin
edge, on the ``A_DOUT`` pins, with no buffer between. At 5.88 ns this hop
meets its budget only because the memory clock leads its own output registers
by at least 0.40 ns after derates (section Clocking, and the derivation in
the specification, section Memory clock advance). One transport register
follows (``TRANSPORT_STAGES`` = 1).

On the routed layout of run r05 the stages measured as follows, each a
register-to-register hop at 6.45 ns. The last column subtracts the 0.57 ns
that the period loses and is an estimate for the same layout at 5.88 ns, not
a measurement.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - worst slack at 6.45 ns (run r05)
     - at 5.88 ns, estimated
     - longest reach
   * - macro to output register
     - +0.60 ns
     - +0.03 ns
     - at the pin edge
   * - output register to transport register
     - +3.32 ns
     - +2.75 ns
     - 1,312 um
   * - transport register to the readers
     - +1.23 ns
     - +0.66 ns
     - 1,631 um

The first row depends on run r05's memory clock advance, and at 5.88 ns the
designed lead sets it. At 6.45 ns a hop of 1,631 um
kept more than 1.9 ns of slack, so the one-cycle wire reach exceeded the
2,000 um that any reader lies from its memory, and one transport stage was
enough (review finding R10). The farthest path of the plan, from
``u_weight_bank2`` to the top array row, takes two hops of 1,312 and 1,185 um
with +3.37 and +3.04 ns at 6.45 ns, about +2.80 and +2.47 ns at 5.88 ns, so
one transport stage stays enough. The figures come from
``scripts/sram_paths.tcl`` with the flow's own extraction; they are
estimates, since the memory's timing view is the kit's and only its slow view
was read.

Spare cells
-----------

Release 1.5 holds a field of spare cells, so that a later change to the
function can be made in metal and vias alone. ``flow/spares.tcl`` places the
field in the floorplan stage, after the power grid and before placement, so
the floorplan database and the outline check count it (Tanzanite-RTP
specification, section Area budget). The field has 70 sets on a grid of 10
columns by 7 rows over the core, at a pitch of 271.2 x 276.5 um. A set is
31.68 x 11.34 um, three rows high, and holds 22 cells:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - row of the set
     - cells, west to east
   * - bottom
     - ``tie_1``, ``flop_1`` (``sg13g2_sdfrbpq_1``), ``clock_gate_1``
       (``sg13g2_slgcp_1``), ``diode_1`` (``sg13g2_antennanp``)
   * - middle
     - ``tie_2``, ``flop_2``, ``mux2_1`` (``sg13g2_mux2_1``), ``xor2_1`` and
       ``xor2_2`` (``sg13g2_xor2_1``)
   * - top
     - ``tie_3``, ``nand2_1`` and ``nand2_2`` (``sg13g2_nand2_2``),
       ``nor2_1`` and ``nor2_2`` (``sg13g2_nor2_2``), ``inv_1`` and ``inv_2``
       (``sg13g2_inv_2``), ``tie_4``, ``aoi21_1`` (``sg13g2_a21oi_1``),
       ``oai21_1`` (``sg13g2_o21ai_1``), ``nand3_1`` (``sg13g2_nand3_1``),
       ``buf_1`` (``sg13g2_buf_4``), ``diode_2``

The tie cells are ``sg13g2_tielo``. A spare's name gives its set, its kind
and its number, as in ``spare_c3_r5_nand2_1``, with columns ``c0`` to ``c9``
from the west and rows ``r0`` to ``r6`` from the south.

Each set is centered on its grid point as far as the site grid allows. Where
the point falls on a memory or its halo, on a corridor or on the back half of
a channel, the set moves to the nearest place, by Manhattan distance, where
three rows are free of those areas and of the sets already placed, with 2 um
kept clear round each set. Sets also keep clear of a band 40 um deep beyond
the halo along the pin edge of a memory that faces open rows, and of the
narrow gap between that memory and the next one of its row. Those rows hold
the memory's wrapper registers and the pins' wires, and a set placed in
them left one track of global-route overflow beside it in runs r62 and r63.
In a channel between stacked memories the pin side is the only room, and
the band is left out there. The floorplan stage stops if a set finds no such
place within 400 um north or south of its point. In the floorplan of run
r66 the points of ``spare_c0_r5``, ``spare_c1_r5`` and ``spare_c2_r5`` lie on
the halo of ``u_tile_store1``, and those sets moved about 50 um north into
the front half of the channel below ``u_tile_store0``. Eleven sets of rows 0
and 6 moved about 38 um off the pin edges of ``u_weight_bank1``,
``u_weight_bank2`` and ``u_act_bank1``, and the other 56 lie less than 2.5 um
from their points. The farthest register from its nearest set is 275.0 um
away (``make spares`` on run r66).

Connections
~~~~~~~~~~~

The logic inputs of the spare gates and the flip-flops' data inputs are tied
low, and the outputs of the spare gates are left open. A tie cell drives at
most eight inputs, the library's fanout limit, so a set has four, each on a
net of its own (``spare_c3_r5_low_1`` to ``spare_c3_r5_low_4``, since a net
named like its tie cell breaks the written netlist for simulators):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - tie cell
     - inputs
   * - ``tie_1``
     - ``flop_1/D``, ``flop_2/D``, ``mux2_1/A0``, ``mux2_1/A1``,
       ``mux2_1/S``, ``xor2_1/A``, ``xor2_1/B``
   * - ``tie_2``
     - ``xor2_2/A``, ``xor2_2/B``, ``nand2_1/A``, ``nand2_1/B``,
       ``nand2_2/A``, ``nand2_2/B``, ``inv_1/A``, ``inv_2/A``
   * - ``tie_3``
     - ``nor2_1/A``, ``nor2_1/B``, ``nor2_2/A``, ``nor2_2/B``,
       ``aoi21_1/A1``, ``aoi21_1/A2``, ``aoi21_1/B1``, ``buf_1/A``
   * - ``tie_4``
     - ``oai21_1/A1``, ``oai21_1/A2``, ``oai21_1/B1``, ``nand3_1/A``,
       ``nand3_1/B``, ``nand3_1/C``

The two flip-flops of a set are clocked by the set's clock gate, on the net
``spare_c3_r5_clock`` and so on. Their scan enable is ``scan_en`` and their
reset is the block's internal reset, the output of the reset synchronizer's
bypass. The clock gate's clock is ``clk`` before the tree is built, so the
tree builder hangs the gate on a leaf of the ungated tree and balances the
two flip-flops with the registers. The gate's enable is the output of
``flop_1`` (net ``spare_c3_r5_enable``), which resets to 0 and loads its
tied-low data, and its test enable is ``scan_en``. In function mode the gate
stays shut and the spare flip-flops hold their value without clock power,
and in scan shift it opens and they shift. The enable is not taken from a
tie cell, because timing analysis then reads the gated clock as a constant
and finds both flip-flops unclocked in function mode, which sign-off's
constraint check fails (140 unclocked register pins on the tree of run
r62). The chain stitch takes the spare flip-flops by location like
every other scan flip-flop, so the 16 chains hold 140 more of them.

The gates, the tie cells, the diodes and the tie nets are marked dont_touch,
so that repair, sizing and buffer removal leave them alone. The flip-flops
and the clock gate are not, because the tree builder stops at a dont_touch
leaf, and repair is free to resize them. Every spare has a fixed place, and
``make spares`` reports each spare of the routed layout by name with its
master and place, and the fanout of each tie cell.

A metal change that uses a spare flip-flop moves its data input from the tie
net to the new logic and joins its output to the new loads, keeping the link
to the next flip-flop of its chain. It moves the clock gate's enable from
``flop_1`` to a high level or to a function enable, and leaves the clock, the scan enable and
the reset as they are, so that the flip-flop stays on its chain and shifts.
An enable joined to high also clocks the set's other flip-flop, which then
loads its tied-low data input. A high level can be taken from a spare
inverter of the same set, whose input is tied low. The diodes are connected
to nothing and serve the long new nets of a change that would otherwise
break the antenna rule.

Metal-only changes
------------------

A change after release 1.5 is made in metal and vias on the base that went
to the chip, and no cell is moved, added or removed. The metal-only stage
starts from the routed database of release 1.5. It first computes the base's
fingerprint, which covers every placed instance with its master and place
and a digest of the GDS layers below Metal1, and refuses to start when that
differs from the fingerprint recorded with the release. A rebuild from the
release commit with another thread count or tool version can move cells,
and metal routed on it would not fit the base layers on the chip.

The stage then opens an incremental global route, changes the connections
of spare pins only, destroys the wires of every net that it touched, closes
the incremental route and routes in detail. It writes the GDS and the
hand-off views like the main flow. The change is signed off with a
sign-off configuration of its own at the same limits, whose frozen check
compares the layout with the release database and keeps the base layers,
the pins and the outline, together with sign-off's timing, routing and
antenna checks. The router is held to metal bridges for antennas, since its
own cure would add repeater cells, and each set's two diodes serve a long new
net that a jump to a higher layer cannot mend.

``make metal-change`` runs the stage with the change that ``METAL_CHANGE``
names, on the release database and GDS after ``make check-base``, as the flow
variant ``metal``. The stage fails when a cell is added, removed, moved or
resized, or when a pin that belongs to no spare changes its net, both after
the change and after routing. Run m1 is a scratch change of this kind, which
is not released: on run r66 it reconnected 10 spare pins of set
``spare_c4_r3``, routed 9 nets again and passed sign-off's frozen, slack,
routing and antenna checks (setup +0.356 ns, hold +0.071 ns). ``make
check-metal-start-faults`` shows the start check refusing a copy of the
routed database with one cell moved by a site.

Release 1.1
-----------

Release 1.1 (commit 512258e) added the hit count as a functional change on
the routed database of release 1.0, keeping its floorplan, power grid, pins,
clock tree and cell places. The new cells took free sites beside the logic
they join, and the new registers hung on new clock leaves of their own, which
widened the registers' arrival spread at the slow corner from 0.156 ns to
0.410 ns. Its layout is run r26, built from its release commit.

Release 1.1.1
-------------

Release 1.1.1 (commit ac95fc0) built the same change again on that database,
with each new leaf sized to the arrival range of its branch, no new branch on
a net that feeds a clock gate, and no cell moved by legalization. The spread
was 0.177 ns at the slow corner and 0.112 ns at the fast corner. Its layout
is run r32, built from its release commit.
