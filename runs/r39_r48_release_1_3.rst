Release 1.3: the 170 MHz speed grade (runs r39 to r48)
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
eight of ten below 0.1 ns. The west input misses by the depth of the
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

r44 (commit ccc8a40) adds the channel fix of run r41 to r43. Global routing
left no edge over capacity, and the overflow report, which read a congestion
report left behind by r43, is fixed so that the flow removes old reports
first. Setup after the ECO stage fell to +0.219 ns (``u_act_bank0``'s read),
``u_act_bank0``'s lead ended at 0.397 ns after derates, below the budget's
0.40 ns, and the registers spread 0.335 ns. The output gates of
``u_act_bank0`` and ``u_tile_store0`` hung on one leaf net whose loads lay on
both sides of ``u_tile_store0``. With the tree's nets held to Metal4 and
Metal5, the net went round the strip on 227 um of wire, and both gates'
registers came about 0.2 ns late (2.07 to 2.10 ns against a mean of
1.894 ns).

r45 (commit a4ea89e) aims the memory clocks at 0.50 ns after derates. Every
lead was then 0.492 to 0.670 ns and setup +0.346 ns, but the spread stayed at
0.325 ns, since the same leaf net still went round the strip.

r46 (six threads) and r47 (commit 8b03f5e, eight threads) let the tree's nets
take TopMetal1, the one vertical layer above a memory. Both gave the same
figures: the spread fell to 0.138 ns at the slow corner and 0.095 ns at the
fast corner, within the plan's 150 ps, with the memory leads at 0.515 to
0.632 ns after derates and setup +0.326 ns in the ECO stage. One track on one
gcell edge is over after global routing, at the west mouth of the channel
between ``u_act_bank2`` and ``u_act_bank3``, where ``u_act_bank2``'s own
read, transport and write data nets leave the channel beside a clock leaf.
Sign-off's netlist reader refused r47's netlist, because a memory clock's
delay buffer and its net had the same name.

r48 (commit 271e160) renames those nets and is otherwise r47: the same
timing, clock arrivals and overflow. It is the layout of release 1.3.

Global-route overflow (runs r40 and r41)
----------------------------------------

Run r40 left 417 tracks over the adjusted capacity on 259 gcell edges in the
first global-route pass, and 218 tracks on 160 edges after repair, against 32
on 24 in release 1.2 (run r38). The congestion report names the nets of each
edge. The layers were read from the route guides, so they are an estimate.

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

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - gain
   * - input unit: the three row compares run side by side, the second
       word's late test no longer waits for the first's, kept and dropped
       words are worked out once a lane; no register slice, same registers
     - 57d21d3
     - west input class at placement -0.012 to +0.090 ns, 13 to 11 cells
       after the port buffer; after routing +0.396 ns (r48), sign-off's worst
       path at +0.272 ns (``in_data[48]`` to ``u_input.entry0_lanes[1]``)
   * - 20 gate checks that could not fail compared with a free-clocked copy
       or with the memory wrapper's port values (simulation only)
     - a1469ef
     - each fires on its gate's enable one cycle late (``make
       check-gate-checks-faults``); the synthesized logic is unchanged

The side-by-side check matched release 1.1.1's RTL in all 16 runs (12 of
``design.json`` and four project runs), with every stream at offset 0. The
locked bench passed its 12 runs with 100% of lines and branches, and the
mutants stayed at 28 of 30 (19 of 20 in control logic), the known three
surviving. No RTL change was needed for the accumulate loop (+0.188 ns after
the tree in r39, +0.495 ns routed in r48), the clock-gate enables or the east
port.

Timing by class
---------------

Setup at the slow corner and hold at the fast corner, worst slack of each
class in ns. Release 1.2 is sign-off run s19 at 6.45 ns. r39 is release
1.2's RTL at 5.88 ns after the tree, with estimated wires. r48 is the routed
layout with the kit's extraction (``make endpoint-classes``), and s23 is
sign-off on it, whose slow corner takes 12% more wire capacitance.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2, s19
     - r39, tree
     - r48, routed
     - s23
   * - memory read
     - +0.384
     - -1.268 (513 endpoints, TNS -152.243)
     - +0.429
     - +0.441
   * - west input
     - +0.318
     - -0.016 (2 endpoints)
     - +0.396
     - +0.272
   * - accumulate loop
     - +0.475
     - +0.188
     - +0.495
     - +0.487
   * - framer rank registers (worst other class)
     - above +0.318
     - above +0.2
     - +0.326
     - +0.281
   * - memory inputs
     - not listed
     - not listed
     - not listed
     - +2.797 (``A_MEN``)
   * - hold, fast corner
     - +0.063
     - +0.095 (scan)
     - +0.099 (memory write)
     - +0.064 (scan, column 9)
   * - hold, slow corner
     - +0.258
     - not measured
     - not measured
     - +0.255
   * - read hold, fast corner
     - not listed
     - not measured
     - not measured
     - +1.481

Sign-off's slack at the other corners: setup +1.216 ns typical and
+1.764 ns fast, hold +0.160 ns typical. Shift mode: setup +5.987 ns at the
slow corner, hold +0.064 ns fast.

::

    setup  0.271698  u_input.entry0_lanes[1]$_DFFE_PN0P_/D        in_data[48]
    setup  0.280629  u_framer.rank_beaters[6]$_DFF_P_/D           u_framer.result_slot[0]$_DFFE_PN0P_/Q
    setup  0.440887  u_weight_bank1.output_reg[1]$_DFF_P_/D       u_weight_bank1.u_macro/A_DOUT[1]
    hold   0.064220  u_array.columns[9].cells[0].u_cell.weight_reg[2]$_DFF_P_/SCD
                                                                  u_array.columns[9].cells[0].u_cell.drain[2]$_DFF_P_/Q

Clock tree
----------

Clock arrivals without derates (``make clock-arrivals``; r39 and r40 after
the tree with estimated wires, the others routed). The spread is over the
21,399 registers, with the memory clocks apart.

.. list-table::
   :header-rows: 1

   * - run
     - spread, slow
     - spread, fast
     - mean, slow
     - memory lead after derates, slow
     - memory advance on the free tree, slow
   * - r38 (release 1.2, 6.45 ns)
     - 0.215
     - 0.136
     - 1.591
     - not measured
     - 0.136 to 0.232
   * - r39, tree
     - 0.908
     - 0.338
     - 1.962
     - -0.709 to +0.638
     - -0.601 to +0.691
   * - r40, tree
     - 0.194
     - 0.121
     - 1.965
     - 0.466 to 0.644
     - 0.488 to 0.653
   * - r40, routed
     - 0.265
     - 0.167
     - 1.931
     - 0.518 to 0.657
     - 0.539 to 0.707 (over the limit)
   * - r43, routed
     - 0.187
     - 0.128
     - 1.921
     - 0.441 to 0.603
     - within the limit
   * - r44, routed
     - 0.335
     - 0.146
     - 1.894
     - 0.397 to 0.617
     - within the limit
   * - r45, routed
     - 0.325
     - 0.155
     - 1.919
     - 0.492 to 0.670
     - within the limit
   * - r48, routed
     - 0.138
     - 0.095
     - 1.935
     - 0.515 to 0.632
     - 0.537 to 0.670

In r48 the memories' clock pins arrive at 1.265 to 1.398 ns at the slow
corner and 0.569 to 0.633 ns at the fast corner, and the registers at 1.861
to 1.998 ns and 0.817 to 0.912 ns. Sign-off's own ``clock_skew_ns`` figure is
0.211 ns. The mean insertion delay at the slow corner is 1.935 ns against
1.591 ns in release 1.2. Release 1.2's own RTL and tree at 5.88 ns (r39)
already had 1.962 ns after the tree, and the cause was not traced.

::

    pass  memory clock lead: 10 of 10 lead their output registers by at least 0.40 ns after derates
    pass  memory clock advance: 10 of 10 within 0 to 0.7 ns from the free tree
    pass  register clock spread: 0.138 ns at slow_1p08V_125C against 0.150 ns
    pass  register clock spread: 0.095 ns at fast_1p32V_m40C against 0.150 ns

.. image:: r48_layout.png
   :alt: cells and memories of run r48

The picture shows the channels below ``u_act_bank0``, ``u_act_bank2``,
``u_tile_store0`` and ``u_weight_bank3`` free of cells in the half next to
the strip that turns its back on the channel.

Power
-----

Sign-off's power on the locked workload at the typical corner, summed by
``make power-groups``: release 1.2 in run s19 at 155 MHz, release 1.3 in run
s23 at 170 MHz, and release 1.2 scaled by the frequency alone (x 1.097).

.. list-table::
   :header-rows: 1

   * - group
     - s19 (mW)
     - s19 x 1.097 (mW)
     - s23 (mW)
   * - sequential
     - 52.85
     - 57.97
     - 57.95
   * - clock network
     - 18.15
     - 19.91
     - 22.19
   * - combinational
     - 12.65
     - 13.88
     - 13.89
   * - macros
     - 5.24
     - 5.75
     - 5.75
   * - total
     - 88.89
     - 97.51
     - 99.78

.. list-table::
   :header-rows: 1

   * - unit or class
     - s19 (mW)
     - s23 (mW)
   * - ``u_array``
     - 37.25
     - 40.86
   * - clock network
     - 17.55
     - 21.53
   * - synthesized logic, by number
     - 9.91
     - 11.19
   * - weight banks, with their macros
     - 5.99
     - 6.50
   * - ``u_requant``
     - 5.18
     - 5.72
   * - activation banks, with their macros
     - 2.56
     - 2.81
   * - ``u_sequencer``
     - 2.46
     - 2.70
   * - repair and port buffers
     - 2.73
     - 2.69
   * - ``u_framer``
     - 1.65
     - 1.82
   * - ``u_gather``
     - 1.55
     - 1.70
   * - ``u_input``
     - 0.73
     - 0.80
   * - ``u_compressor``
     - 0.70
     - 0.78
   * - tile-store wrappers, with their macros
     - 0.39
     - 0.43
   * - ``u_tile_store``
     - 0.14
     - 0.16
   * - ``u_config``
     - 0.06
     - 0.07

Every group but the clock network follows the frequency within 0.02 mW. The
clock network draws 2.28 mW more than the frequency gives, which goes with
the deeper tree (mean insertion 1.935 ns against 1.591 ns); its buffers were
not counted by level. The total of 99.8 mW is 22% below the goal of 127 mW.

Sign-off
--------

Run s23 is the whole sign-off run with ``--record`` on the layout of run r48,
made by ``make signoff`` at commit 271e160. ``runs/signoff.csv`` took its
figures and kept the rows of release 1.1.1's configuration.

::

    PASS  slack        42 of 42 items passed, 479 s
    PASS  corners      12 of 12 items passed, 480 s
    PASS  power        3 of 3 items passed, 1088 s
    PASS  lvs          10 of 10 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2232 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=1.134e+05 cell_area_um2=2.4018e+06 wire_length_um=7.0309e+06
             power_mw=99.777 period_ns=5.88 setup_slack_ns=0.2717 hold_slack_ns=0.06422
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project scripts of ``make signoff`` then passed up to ``make targets``,
which failed on the starting utilization, 63.1% against 62% within one point
in the frozen outline. The figure now stands open in ``signoff/pending``, as
the clock spread and the overflow did, and the target fails without that row.
The power sums and their fault case passed when run after it.

An earlier try of s23 on run r47 stopped at sign-off's netlist reader, which
refused a name that a memory clock's delay buffer and its net shared. The
scan and four-state checks of continuous integration had failed in the same
way on run r40.

Run s22 cloned release 1.2's commit 7850a1b beside the project and ran only
the lock check against today's lock: it fails on
``signoff/tanzanite.limits.toml`` alone, whose period is 6.45 ns there.

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 24 locked files are missing or changed: signoff/tanzanite.limits.toml

Run s24 cloned commit c78619c into the folder beside the project, where the
sign-off command finds the locked limits, and ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads with an empty build folder, beside
a continuous-integration dry run for its first 36 minutes. It ended with exit
0 in 56.1 minutes: ``SIGNOFF PASS`` with 30 items passed, the lock and the
record among them, and every project script of ``make signoff`` passed, the
power sums included, with the overflow and the starting utilization open as
listed. Its DEF equals that of run r48 (md5 f6c64fa4), and every sign-off
figure equals run s23's.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tanzanite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    open  global-route overflow: 1 tracks over the adjusted capacity on 1 gcell edges: H (1922, 1814), listed as global_route_overflow
    open  starting utilization: 63.1% (cells 45.3%, macros 17.8%) against 62% within 1 points, listed as starting_utilization
    total 99.777 mW: sequential 57.953, clock 22.188, combinational 13.887, macro 5.749
    Elapsed (wall clock) time (h:mm:ss or m:ss): 56:03.83
    Exit status: 0

Continuous integration
----------------------

A clean clone of the release commit's content (c406234, whose record this
paragraph completes) ran ``.ci/run`` alone with an empty home folder on the
default eight threads and passed ``make check`` in 33.6 minutes, ending with
``checks: 26 passed, 0 failed``. The bench with its coverage and mutants took 324 s, the
placement with synthesis 254 s, the flow 316 s and the two equivalence
checks about 10 minutes. The CI machine ran the same list, less the gate-check
and shift-case faults (48 s here), in 1,100 s at the last landing's try.

A clean clone of commit 3ea73fc ran ``.ci/run`` with an empty home folder on
the default eight threads, beside run s24, and passed ``make check`` in 36.4
minutes, ending with ``checks: 26 passed, 0 failed``. An earlier dry run of
commit 271e160 on four threads, beside run s23, failed one check of 26
(``check-views-faults``, whose expected line did not allow the negative flat
setup time of ``in_valid`` at 5.88 ns, fixed in d47edac), in 37.0 minutes.
The last landing's CI run had failed the scan, four-state and loop fault
checks, fixed in this release.
