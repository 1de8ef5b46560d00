Tanzanite-RTP physical design
=============================

``tanzanite`` is hardened flat in IHP SG13G2 with the OpenROAD flow scripts
and the project's own hooks in ``flow/``. The outline, the memory places, the
pins, the power grid, scan and the clock tree are set by the scripts named
below. Figures name the run in ``runs/`` that measured them.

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
inputs. The other four strips stack on the corner strips, each 80 um below or
above the strip it stacks on. The channel carries the pins and wrapper
registers of the outer strip.

Positions are the lower-left corners, derived in ``flow/macro_places.tcl``
from the core edges as the floorplan snaps them to the rows and sites
(``left`` = 10.08, ``bottom`` = 11.34, ``right`` = 2,721.60, ``top`` =
1,946.70 um), the strip size and the 80 um channel. The three strips of a row
are 179.04 um apart. The placer puts each strip within 0.42 um of its place,
on the site grid.

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - memory
     - x, y (um)
     - orientation
     - pins face
   * - ``u_act_bank0``
     - 10.08, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank1``
     - 973.60, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank2``
     - 1,937.12, 1,827.92
     - R0
     - south, onto the column feeder
   * - ``u_act_bank3``
     - 1,937.12, 1,629.14
     - R0
     - south, below ``u_act_bank2``
   * - ``u_tile_store0``
     - 10.08, 1,629.14
     - R0
     - south, below ``u_act_bank0``, onto the compressor and the gather
   * - ``u_tile_store1``
     - 10.08, 1,430.36
     - R0
     - south, onto the compressor and the gather
   * - ``u_weight_bank0``
     - 10.08, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank1``
     - 973.60, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank2``
     - 1,937.12, 11.34
     - MX
     - north, onto the row feeder
   * - ``u_weight_bank3``
     - 10.08, 210.12
     - MX
     - north, above ``u_weight_bank0``

Pins
----

``flow/pins.tcl`` places the pins on Metal3 tracks in its own order, from the
middle of each edge outwards. The west pins (``clk``, ``rst_n``, ``scan_en``,
``scan_in``, ``in_valid``, ``in_ready``, ``in_data``) lie between the middle of
the west edge and 20 um below the lowest strip of the west stack, y from
978.5 to 1,410.4 um. The east pins (``out_ready``, ``out_valid``,
``out_last``, ``out_data``, ``scan_out``) lie between 20 um above the
south-east strip and the middle of the east edge, y from 150.1 to 978.5 um. No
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
``flow/cts.tcl`` hangs each of them on the input net of the leaf buffer
nearest to it, one buffer stage ahead of the registers. The memories are then
clocked a little before the registers, as the plan asks, which helps the read
path and the hold of the memory inputs. In run r07 they arrive 0.04 to
0.12 ns before the mean register arrival of 1.72 ns (flow extraction, slow
corner). The tree builder may spend up to a tenth of the period on skew for
timing unless it is bounded, so the tree is built with ``-max_skew 0.12``.
Sign-off measured a clock latency of 1.92 ns and a skew of 0.209 ns at the
slow corner (run s03), more than the plan's 150 ps because the clock-gated
column branches are balanced coarsely. The trunk nets carry the tree
builder's non-default rule. Clock gates (``tz_clock_gate``) are
driven by the tree like registers. Each drives the operand and accumulator
registers of one array column, a frame slot's storage or a compressor
accumulator; drain registers stay on the ungated tree. After the tree the
constraints are read again with the tree built, so that the port budgets
count from the mean clock arrival, and timing is repaired at both corners.

Scan
----

``flow/scan_swap.tcl`` swaps every flip-flop but the two of the reset
synchronizer for its scan twin after the floorplan and joins the scan enable.
``flow/scan_stitch.tcl`` stitches 16 chains by location after a first global
placement, in east-west bands that snake north and south, each ending on the
flop with a reset nearest to its scan output, so that the scan outputs are
known from reset on. The flow repairs the shift paths together with the
function paths because its constraints leave ``scan_en`` free.

Memory read budget
------------------

At the slow corner the memory's clock-to-output time is 5.15 to 5.29 ns, so
the wrapper registers the read data at the macro, and the floorplan keeps
those registers in the channel at the pin edge. One transport register
follows (``TRANSPORT_STAGES`` = 1). On the routed layout of run r05 the stages
measured as follows, each a register-to-register hop at 6.45 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - worst slack
     - longest reach
   * - macro to output register
     - +0.60 ns
     - at the pin edge
   * - output register to transport register
     - +3.32 ns
     - 1,312 um
   * - transport register to the readers
     - +1.23 ns
     - 1,631 um

A hop of 1,631 um keeps more than 1.9 ns of slack, so the one-cycle wire reach
exceeds the 2,000 um that any reader lies from its memory, and one transport
stage is enough (review finding R10). The farthest path of the plan, from
``u_weight_bank2`` to the top array row, takes two hops of 1,312 and 1,185 um
with +3.37 and +3.04 ns. The figures come from ``scripts/sram_paths.tcl`` with
the flow's own extraction; they are estimates, since the memory's timing view
is the kit's and only its slow view was read.
