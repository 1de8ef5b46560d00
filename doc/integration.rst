Tanzanite-RTP integration
=========================

``tanzanite`` is delivered as a hard block for the RICH trigger ASIC. It sits
between the hit concentrator on its west side and the trigger decision block
on its east side, and needs one clock, one reset and the two supplies.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the merged layout, memories included
   * - LEF
     - the abstract, with pins on Metal3 at the west and east edges and the
       supply pins on TopMetal1. Its obstructions cover the die on every
       layer from Metal1 to TopMetal1, except around each pin shape, which is
       cleared by its layer's minimum spacing in the kit's technology LEF
       (0.21 um on Metal3, 1.64 um on TopMetal1), so that the chip's router
       and grid reach every pin
   * - Liberty
     - one timing model at the slow corner (1.08 V, 125 C) and one at the fast
       corner (1.32 V, -40 C), each written in a session of its own
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the parasitics of the final layout, one file named for each corner
   * - SDC
     - the constraints of the functional and the scan shift mode
   * - pin order
     - every pin with its edge, layer and position

Supplies
--------

The block uses ``VDD`` and ``VSS`` only. The memories' periphery and array
supplies are joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps, 3 um wide, which run north-south over the core from
y = 11.1 to 1,946.9 um. ``VDD`` straps start at x = 36.08 um and ``VSS``
straps at x = 18.58 um, each at a 35 um pitch, 77 and 78 straps in all, and
two shorter ``VDD`` pieces lie at the west and east core edges. The abstract
gives every strap as a pin shape.

TopMetal2 belongs to the chip. The block places nothing on it, and the
abstract has no obstruction on it, so the chip may route its grid and its
signals across the block there. The chip grid lands on the straps from
TopMetal2 with TopVia2 cuts, and its TopMetal2 straps must cross every
TopMetal1 strap, since the block's static IR drop was computed with every
strap fed. The static IR drop inside the block is held to the
specification's 3% of the supply on each rail, so the chip grid must keep its
own drop to the straps within the rest of the chip's budget. A chip signal on
TopMetal2 must keep clear of the TopVia2 landings that its own grid puts on
the straps.

Clock and reset
---------------

``clk`` runs at 170 MHz (5.88 ns) in functional operation and at 50 MHz
during scan shift. Releases up to 1.2 run at 155 MHz (6.45 ns). The block's
tree is built inside it, so the chip drives ``clk`` as a single sink and
balances its own tree to the block's insertion delay. The port budgets count
from the mean clock arrival at the block's registers, and the block is timed
against them. The Liberty views give the
clock pin's insertion delay as the range from the earliest clock pin to the
latest, as described under Timing models below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (no derates)
     - slow corner, 1.08 V, 125 C
     - fast corner, 1.32 V, -40 C
   * - mean register clock arrival, the reference of the port budgets
     - 2.059 ns (release 1.6, run r74); 2.211 ns (release 1.5, run r66)
     - 0.899 ns (r74); 0.940 ns (r66)
   * - register clock arrivals
     - 1.969 to 2.113 ns (r74); 2.133 to 2.269 ns (r66)
     - 0.856 to 0.949 ns (r74); 0.893 to 0.996 ns (r66)
   * - memory clock pins
     - 1.412 to 1.516 ns (r74); 1.526 to 1.628 ns (r66)
     - 0.630 to 0.665 ns (r74); 0.648 to 0.697 ns (r66)

``rst_n`` may be asserted at any time, with or without the clock running.
Its release is synchronized inside the block. A reset clears ``in_ready``,
``out_valid``, ``out_last`` and ``out_data`` at once, asynchronously, and cuts
a frame in flight without ``out_last``. The port logic of the hit
concentrator and of the trigger decision block must therefore be reset by the
same ``rst_n``. The chip's reset sequence is:

1. Assert ``rst_n`` low with ``scan_en`` low, and keep it low for at least
   two rising edges of ``clk``.
2. Release ``rst_n``. Its setup (recovery) arc in the Liberty views bounds the
   release against ``clk``, although the synchronizer tolerates a release at
   any time.
3. Wait for ``in_ready``, which is first high at the fifth rising edge after
   the release, where the first beat is taken at the earliest. ``out_valid``
   stays low throughout.
4. Write the configuration headers before the first event. After a reset the
   weights are still in the memories, unless a scan test has run since they
   were loaded, but the descriptor table and the control registers hold their
   reset values, so the layer shifts and thresholds must be written again.

Test
----

Scan runs through 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The two
flip-flops of the reset synchronizer are not scanned. The test sequence is:

1. Reset the block as above, so that the synchronizer holds the internal
   reset released.
2. Set ``scan_en`` high with ``rst_n`` high. The clock gates open, and the
   internal reset follows ``rst_n`` directly, past the synchronizer, so it
   stays inactive while ``rst_n`` is high.
3. Shift at up to 50 MHz, one bit a chain each rising edge, for as many
   edges as the longest chain holds flip-flops.
4. Set ``scan_en`` low for the capture edge at up to 170 MHz, then high again
   to shift the result out while the next pattern shifts in.

Scan shift writes shift data into every SRAM, the weight banks included, so
the weights must be loaded again after a scan test. In functional operation
``scan_en`` must be held low. The scan ports are timed in the scan shift
constraints only, which come with the views.

Pins
----

Every signal pin is on Metal3 at the west or east edge, given in the pin order
view with its exact position. No pin stands behind a memory.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - pins
     - places (pin middles, from the die's south-west corner)
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``in_valid``,
       ``in_ready``, ``in_data``, 85 pins
     - y = 981.1 to 1,388.1 um, from the middle of the edge upwards
   * - east
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data``,
       ``scan_out``, 83 pins
     - y = 155.0 to 973.6 um, from the middle of the edge downwards

Latency
-------

With ``out_ready`` high, each event's frame header leaves exactly 4,608
cycles after the edge that accepted the event's end word, whatever the number
of hits, and the rest of the frame follows on the next edges. Back-pressure
suspends that rule: while ``out_ready`` is low the word on ``out_data`` is
held, a frame held past its release cycle leaves as soon as the port allows,
and later frames queue behind it in order with a longer latency. No frame is
lost or repeated, because admission stops while all four frame slots are
held. A chip that needs the fixed latency must keep ``out_ready`` high from
the end word of an event until its last frame word has left.

Ports seen from the chip
------------------------

The west stream expects its data 2.9 ns after the clock at the block's
registers and must take ``in_ready`` within 2.9 ns before the next edge. The
east stream delivers its outputs within 5.88 - 2.6 = 3.28 ns of the clock and
accepts ``out_ready`` up to 2.6 ns after it. Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a 10 fF load; a different driver or a
longer wire at the chip level must be timed again with the Liberty views.

Timing models
-------------

Each Liberty view is written from the routed layout, its parasitics and the
functional constraints without their input drivers, in a session that holds
that corner alone. Its arcs count from the clock edge at ``clk``, with no
source latency:

- The setup and hold values of an input are the data delay from the input
  pin to each register, less the clock's arrival at that register, plus the
  register's own setup or hold time, at the worst register. They carry the
  block's 5% early and late derates and no clock uncertainty. A chip does not
  derate a check, so these values stand as they are.
- The clock-to-output delays and the clock pin's insertion delay carry no
  derate, and the chip applies its own. The output tables count the pin's
  own capacitance into the load. The insertion delay runs from ``clk`` to the
  earliest and to the latest clock pin of the block, memories included.
- Each input's tables are built with every other input at the top of its
  own table. That top is the largest slew at the pin that keeps the slew at
  its loads within the constraints' 1.0 ns limit, 0.970 to 1.000 ns on the
  layout of run r19. write_timing_model takes no input transition or driving
  cell from the constraints into these tables. Another input's slope reaches
  an input's path only at a gate where the two paths meet. There it lengthens
  the setup value, and it leaves the hold value as it is, since hold takes
  the fastest slope at such a gate.
- ``rst_n`` has a setup arc only, the recovery time of the two synchronizer
  flip-flops, and ``scan_en`` has none, since the functional constraints hold
  it low. The scan shift mode has no model.

Every input port drives one buffer alone, and that buffer restores most of
the slope before any shared gate. On the layout of run r19 the paths of
``in_data[29]`` and ``in_data[30]`` meet in a two-input NOR gate, and the
buffer of ``in_data[29]`` turns its 0.986 ns slope into 0.131 ns, against
0.106 ns from a sharp edge. The setup of ``in_data[30]`` (falling) therefore
comes out 3.0 ps longer than with every input at zero slew, the largest such
gap of the model. Where a port's net drives a shared gate directly, the
whole slope arrives there. With the buffer of ``in_data[29]`` bypassed in a
scratch session, the model's setup of ``in_data[30]`` came out 46.5 ps
(rising) and 49.0 ps (falling) longer than flat timing.

The kit's extraction rules hold one corner, so the slow and the fast SPEF
view are the same extraction of the final layout, the one that the timing
models are written from, under each corner's name. Sign-off extracts the
layout again for each of its corners.

Checking the views
------------------

``make check-views`` holds the views of ``make views`` to the routed
database and to flat timing, and ``make check`` runs it. It starts no stage of
the flow. A missing file, a line of the abstract, the pin order or a report
that it cannot read, and an empty list of ports all fail the check.
``make check-views-faults`` shows it failing on an abstract with ``in_valid``
moved to the east edge and ``out_valid`` moved onto Metal4, on an abstract
whose Metal3 obstruction covers the whole die again and whose largest TopMetal1
obstruction is left out, on a slow model whose rising setup of ``in_valid`` is
0.2 ns longer, on a slow model without the transition limit of ``out_ready``,
and on a corner whose SPEF is missing.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - check
     - against
     - tolerance
   * - every port of the final netlist is a pin of the abstract and a row of
       the pin order, on the same edge and layer and at the same place
     - the pins of the routed layout
     - 0.005 um, the kit's manufacturing grid
   * - the abstract's size
     - the die
     - 0.005 um
   * - the abstract's ``VDD`` and ``VSS`` pins, all on TopMetal1
     - the layout's TopMetal1 straps of each supply
     - 0.005 um on every edge
   * - no obstruction of the abstract lies nearer to a pin shape on its layer
       than the layer's minimum spacing
     - the abstract's pins and the kit's technology LEF
     - none, in database units
   * - the obstructions and the pin clearances cover the die on every layer
       from Metal1 to the flow's top routing layer
     - the abstract's size
     - none, in database units
   * - setup and hold of each input, rising and falling
     - flat timing at the model's corner
     - 2 ps shorter to 20 ps longer
   * - setup of each input, rising and falling
     - flat timing at the model's corner, with every other input at the top
       of its table in the model
     - 2 ps
   * - latest and earliest clock-to-output of each output, rising and falling
     - flat timing at the model's corner, without derates
     - 2 ps on the unsafe side, 20 ps on the safe side
   * - insertion delay of ``clk``, earliest and latest
     - flat timing at the model's corner, without derates
     - 2 ps

Flat timing reads the routed database with that corner's SPEF view and the
same constraints as the model, one corner a session. For each input and edge
it takes the setup and hold values of every register that the input reaches
as the model defines them, so the input delay, its reference register, the
clock uncertainty and the CRPR credit are left out of both. The setup values
are then taken once more as the model builds them: every input but ``clk``
gets the slew of its model pin's ``max_transition``, and each input in turn is
timed at zero slew. An input that has no such limit in the model fails the
check. The model is timed as a chip would time it: a netlist that holds the
block alone is read with the LEF and Liberty views and the same constraints,
with zero slew at every input and the constraints' 10 fF load on every output.

The model and flat timing share the extraction, the constraints and the
corner, so a stale or changed view shows at once. The model may be faster
than flat timing by 2 ps at most, which covers the rounding of its tables and
the linear interpolation between the output tables' load points. Timed as the
model builds its tables, the setup values agree with the model within
0.01 ps on run r19 and within the report's 0.05 ps on run r21, so they are
held to 2 ps on both sides. Against flat
timing with every input at zero slew, a setup value may be up to 20 ps
longer, because of the other inputs' slopes described under Timing models.
That bound lies between the 3.0 ps of a layout whose ports each drive one
buffer and the 49 ps of a port net that drives a shared gate. It is also a
tenth of the setup uncertainty, so the model never costs the chip more than a
small share of its margin. A setup value beyond it, while the comparison as
modelled passes, points to the logic at the ports and not to the model. The
insertion delay has no safe side, since the chip's tree is balanced to it,
and it is held to 2 ps.

The figures below come from ``make check-views`` on the views of the run r66
layout (release 1.5, commit 3b60747). Setup and hold count from the clock
edge at ``clk``, as the models give them, and the delays are without
derates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow corner, 1.08 V, 125 C
     - fast corner, 1.32 V, -40 C
   * - insertion delay of ``clk``, rising edge
     - 1.447 to 2.191 ns
     - 0.616 to 0.964 ns
   * - longest input setup
     - 0.347 ns (``out_ready``, falling)
     - 0.125 ns (``out_ready``, falling)
   * - longest input hold
     - 1.644 ns (``in_data[57]``, falling)
     - 0.686 ns (``in_data[57]``, falling)
   * - latest clock-to-output
     - 3.964 ns (``out_last``, rising)
     - 1.622 ns (``out_last``, rising)
   * - earliest clock-to-output
     - 2.718 ns (``scan_out[5]``, falling)
     - 1.153 ns (``scan_out[5]``, falling)
   * - ``rst_n`` setup (recovery)
     - -1.371 ns
     - -0.592 ns
   * - largest gap of the model from flat timing
     - setup 3.8 ps longer, every other figure within 2.5 ps
     - setup 2.7 ps longer, every other figure within 1.2 ps
   * - largest gap of the setup values as modelled
     - below 0.05 ps
     - below 0.05 ps

Every gap lies on the safe side, apart from rounding of 0.2 ps or less. On
run r21's views the check took 7 s and the fault check 9 s on four threads,
and writing the two timing models took 13 s; those times were not measured
again.

On the layout of run r66, as on run r21's, the abstract holds 171
obstruction rectangles on Metal3, 476 on TopMetal1 and one on each other
layer.

Release 1.1
-----------

Release 1.1 (commit 512258e) added the event's hit count in header bits 55:40
as a functional change on the routed layout of release 1.0, which kept its
ports, pin order, outline, abstract pins and supply straps. Release 1.0 sends
zero in these bits. The layout of release 1.1 is run r26, and its views are
built from its release commit.

Release 1.1.1
-------------

Release 1.1.1 (commit ac95fc0) is the same change built again on the release
1.0 layout and signed off, with the same ports, pins, outline and straps. Its
layout is run r32, and its views are built from its release commit. Its new
registers load the clock tree, and the latest register clock arrival at the
slow corner is 1.650 ns against 1.623 ns in release 1.0. A chip that uses
release 1.1.1 therefore takes the clock insertion delay and the port arcs
from that release's own Liberty views, not from the figures above, which are
those of release 1.0.

Release 1.2
-----------

Release 1.2 has the function, ports, pin order, pin places, outline, memory
places and supply straps of release 1.1.1, with clock gates on most register
groups. The block draws 88.9 mW at the typical corner on the workload (run
s19), against 149.9 mW for release 1.1.1, so the chip's supply budget for the
block falls by 61 mW. Its clock figures are those of the table under Clock
and reset. ``make check-views`` on the views of run r38 gives these figures,
which replace those of release 1.0 in the table under Timing models for a
chip that uses release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run r38)
     - slow corner, 1.08 V, 125 C
     - fast corner, 1.32 V, -40 C
   * - insertion delay of ``clk``
     - 1.300 to 1.644 ns
     - 0.597 to 0.781 ns
   * - longest input setup
     - 1.277 ns (``in_data[16]``, falling)
     - 0.472 ns (``in_data[16]``, falling)
   * - longest input hold
     - 1.203 ns (``scan_in[15]``, falling)
     - 0.517 ns (``scan_in[15]``, falling)
   * - latest clock-to-output
     - 3.379 ns (``scan_out[13]``, rising)
     - 1.482 ns (``scan_out[13]``, rising)
   * - earliest clock-to-output
     - 2.332 ns (``scan_out[12]``, falling)
     - 1.030 ns (``scan_out[12]``, falling)
   * - largest gap of the model from flat timing
     - 3.1 ps, on the safe side
     - 3.0 ps, on the safe side

Release 1.3
-----------

Release 1.3 runs ``clk`` at 170 MHz (5.88 ns) and keeps the function, latency
and interval in cycles, ports, pin order, pin places, outline, memory places
and supply straps of release 1.2. The port budgets stay 2.9 ns on the west
stream and 2.6 ns on the east stream, so the chip's side of each interface
keeps its timing, while the block's own side has 0.57 ns less
(Tanzanite-RTP specification, section Timing budgets). A frame leaves
27.1 us after its event's end word. Each memory clock now leads the
registers by design, by 0.537 to 0.670 ns at the slow corner in the routed
layout of run r48 against 0.136 to 0.232 ns in release 1.2, so the range of the clock
insertion delay in the Liberty views, which runs from the earliest clock pin
to the latest, is wider. A chip takes the insertion delay and the port arcs
from the views of the release that it uses.

Release 1.5
-----------

Release 1.5 keeps the function, ports, pin order, pin places, outline, memory
places and supply straps of release 1.4, and holds 70 sets of spare cells in
its base layers for later changes in metal and vias alone (Tanzanite-RTP
physical design, sections Spare cells and Metal-only changes). Its tree was
built again with the spares' clock gates among the leaves, and the mean
register clock arrival at the slow corner is 2.211 ns against 1.967 ns in
release 1.4, so a chip that uses release 1.5 takes the insertion delay and
the port arcs from its own views (table under Timing models). A metal-only
change on release 1.5 keeps the block's pins, outline and straps, and its
views are written again from the changed layout. The block draws 97.79 mW on
the workload at the typical corner (sign-off run s31).

