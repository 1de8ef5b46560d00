Release 1.3: the 170 MHz speed grade (runs r39 to r44)
======================================================

Release 1.3 closes release 1.2's function, latency, interval, ports,
outline, memory places, power grid and scan at 5.88 ns (170 MHz). The work
started from a measurement of release 1.2's RTL at the new period, which
showed one class failing by far, the memory read, and one by a few
picoseconds, the west input. Every other class met its budget after the tree.

Measurement (run r39)
---------------------

Run r39 is release 1.2's RTL and flow at 5.88 ns (commit f39e3bb), placed and
given its clock tree with scan flip-flops, clock gates, the 5% derates and the
uncertainty in. ``make endpoint-classes`` lists the endpoints by class, setup
at the slow corner and hold at the fast corner. The run was repeated from the
same commit in this release's build and gave the same figures.

.. list-table::
   :header-rows: 1

   * - class
     - stage
     - endpoints below 0
     - worst (ns)
     - TNS (ns)
   * - memory read
     - placement
     - 640
     - -0.198
     - -63.678
   * - west input
     - placement
     - 4
     - -0.012
     - -0.030
   * - memory read
     - clock tree
     - 513
     - -1.268
     - -152.243
   * - west input
     - clock tree
     - 2
     - -0.016
     - -0.017
   * - ``out_ready`` to ``u_framer.prefetch_last``
     - clock tree
     - 1
     - -0.000
     - -0.000
   * - accumulate loop
     - clock tree
     - 0
     - +0.188
     - 0
   * - clock-gate enables, east output, every unit
     - clock tree
     - 0
     - above +0.2
     - 0

::

    memory read     slow  576  -1.268  -152.243
       -1.268  u_act_bank0.u_macro/A_DOUT[38] -> u_act_bank0.output_reg[38]$_DFF_P_/D
    west input      slow   25  -0.016    -0.017
       -0.016  in_data[49] -> u_input.entry0_lanes[1]$_DFFE_PN0P_/D
    accumulate loop slow    2   0.188     0.000
        0.188  u_array.columns[7].cells[10].u_cell.first_reg$_DFF_PN0_/Q -> ...acc[20]$_DFF_P_/D

Hold at the fast corner kept at least +0.095 ns after the tree (scan input
to ``u_compressor.accumulator[1]``).

The memory read class sets the period. At placement the memory and its output
register share an ideal clock, and the derated access of 5.49 ns with the
register's setup leaves -0.18 to -0.20 ns on every memory. Release 1.2's tree
hung each memory clock on the nearest free leaf aimed 0.2 ns ahead of the free
registers, but at the new tree that search hung several memories late. The
clock report of run r39 after the tree gives the memories' lead on their own
output registers after derates as -0.709 ns (``u_act_bank0``, whose clock pin
the repair had buffered to 2.563 ns) to +0.638 ns (``u_tile_store0``), with
eight of ten below 0.1 ns. The output registers also sit behind their gate,
about 0.24 ns after the free tree. The west input misses by the depth of the
input unit's row compare from ``in_data``, 13 cells after the port buffer.

The work was ranked from this: the memory clocks first (Tanzanite-RTP design
review, row S3), then the input unit's compare (row S1). The accumulate loop
and the clock-gate enables needed no change.

Runs
----

r40 (commit df752ea) builds each memory clock as a branch of its own: a buffer
at the clock pin, driven from the net that clocks the output-register gate or
the nearest net above it whose lead after derates reaches 0.45 ns. After the
tree no endpoint was below +0.30 ns, and after routing the ECO stage's
extraction read setup +0.338 ns and hold +0.101 ns. The routed clock report
failed the advance limit on ``u_weight_bank3``, whose branch had to start at
``clknet_4_3__f_clk`` because the net below was full: it led the free tree by
0.707 ns against 0.7 ns. The register spread was 0.265 ns slow and 0.167 ns
fast. The scan and four-state simulations of the routed netlist passed, but
their verdict checks failed on warnings printed after the verdict, since the
memory buffers and their nets shared names.

r41 (commit fc2bc71) is r40's RTL and tree with the channel fix below, judged
at global route.

r42 adds buffers in series to a memory branch that leads by more than
0.60 ns before derates, as long as the lead after derates stays above 0.45 ns,
and renames the nets. The placement was identical to r40's. The first ECO
round's incremental route stopped with 281 violations on Metal5 and TopMetal1
over ``u_tile_store1``, where nets from the output registers south of the
memory to the transport registers and other logic in the channel north of it
cross the memory, and the extraction refused the layout (RCX-0577). Run r36
had failed the same way in release 1.2.

r43 (commit 4691291) has the shortened input unit (commit 57d21d3) and an
ECO stage that routes the nets of any violations left by its incremental route
again, up to three times. The first round's route left 195 violations, and
the third retry closed it with none. ``signoff run --only slack,electrical``
passed with setup +0.302 ns and hold +0.079 ns.

::

    PASS  electrical   19 of 19 items passed, 497 s
    PASS  slack        42 of 42 items passed, 499 s
    figures: period_ns=5.88 setup_slack_ns=0.30175 hold_slack_ns=0.078958

The west input class went from -0.012 ns to +0.090 ns at placement and to
+0.378 ns after routing. The memory read class, now the worst, kept +0.307 ns
after routing (``u_weight_bank0.u_macro/A_DOUT[11]``).

Global-route overflow (runs r40 and r41)
----------------------------------------

Run r40 left 417 tracks over the adjusted capacity on 259 gcell edges in the
first global-route pass, and 218 tracks on 160 edges after repair, against 32
on 24 in release 1.2 (run r38). The congestion report names the nets of each
edge, and the layers were read from the route guides.

.. list-table::
   :header-rows: 1

   * - place
     - edges
     - tracks
     - layers
   * - corridor west of ``u_tile_store1`` (x 0 to 29, y 1404 to 1534 um)
     - 69
     - 125
     - Metal4, Metal2, some TopMetal1 (vertical)
   * - east mouth of the channel between ``u_weight_bank0`` and
       ``u_weight_bank3``
     - 29
     - 36
     - Metal5, Metal3 (horizontal)
   * - west mouth of the channel between ``u_act_bank2`` and ``u_act_bank3``
     - 23
     - 23
     - Metal5, Metal3 (horizontal)
   * - scattered
     - 34
     - 34
     -

In every stack of two memories, one strip faces the channel between them with
its pins and the other turns its back on it. The placer takes a strip as open
to wires, so it put the back-facing strip's registers, and logic shared with
the strip across, into the channel: above ``u_tile_store1`` its transport
stage and the tile stores' read select and write logic, below
``u_weight_bank3`` its transport stage, and behind ``u_act_bank3`` and
``u_tile_store0`` their write data and mask registers. Their nets must go
round or over the strip, about 256 of them round ``u_tile_store1`` alone,
mostly through the corridor at the west edge of the die. Release 1.2's
placement, rebuilt at 6.45 ns to global route, has the same groups in the same
places, and its corridor only just fitted (155 tracks over in the first pass,
none after repair). At 5.88 ns the timing repair adds about 26 crossing nets
(256 against 230), which tipped the corridor over.

The fix keeps the back half of each such channel free of cells
(``flow/macros.tcl``). The pin-side half keeps the registers of the strip
that faces it, and the stray groups move to their own strip's pin side.
Floorplan, pins, memory places, grid and scan are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r41
   * - first global-route pass
     - 417 tracks on 259 edges
     - 1 track on 1 edge
   * - after repair (``make route-overflow``)
     - 218 tracks on 160 edges
     - 2 tracks on 2 edges, at no channel mouth or corridor
   * - setup after the tree (``make endpoint-classes``)
     - +0.302 ns
     - +0.374 ns
   * - setup after global route, the flow's estimate
     - +0.316 ns
     - +0.404 ns

.. image:: r41_congestion.png
   :alt: gcell edges over capacity after global route, run r40 left and run r41 right

A partial blockage at 30% density over whole channels acted as a hard one in
placement: the channels emptied, the memory read fell to -0.825 ns and the
overflow rose to 2,175 tracks. Placement regions for the wrappers' registers
closed their area to every other cell and stopped placement (GPL-0303).
``u_tile_store0``'s write data registers now sit below ``u_tile_store1``, so
their 64 nets still cross that strip, now round its east end.
