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
``loops_hits.rst`` and ``latency_hits.rst`` hold the same records for the ECO
layout of release 1.1.1 and the patched testbench of release 1.1, written at
the commits they name. Spreads are those of the registers' clock arrivals at
the slow corner.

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
   * - r09
     - 20 um corridors, transition limits
     - GDS
     - -2.749 (flow, after ECO; memory clocked on the falling edge)
     -
     -
     - 38 tracks, 33 edges
     - 0
     - corridors and limits kept
     - abdff78
   * - r10
     - memory clock on buffer leaves, trunks on Metal4 and Metal5
     - GDS
     - +0.429 (flow, after ECO)
     - 0
     -
     - 33 tracks, 31 edges
     - 0
     - kept
     - abdff78
   * - r11
     - west pins below the west column, skew bound 0.08 ns
     - GDS
     - +0.391 (flow, after ECO)
     - 0
     -
     - 4 tracks, 4 edges
     - 0
     - pins kept
     - abdff78
   * - r12
     - half density at the channel mouths
     - GDS
     - +0.272 (flow, after ECO)
     - 0
     -
     - 5 tracks, 5 edges
     - 0
     - not kept
     - abdff78 with a density change
   * - r13
     - 100 um channels
     - global route
     -
     -
     -
     - 264 tracks, 173 edges
     -
     - not kept
     - abdff78 with a channel change
   * - r14
     - r10 with the pins of r11
     - GDS
     - +0.328 (flow, after ECO)
     - 0
     - +0.094
     - 6 tracks, 6 edges
     - 0
     - layout of s04
     - abdff78
   * - s04
     - layout of r14
     - sign-off, stopped
     -
     -
     -
     -
     -
     - electrical failed twice
     - abdff78
   * - r15
     - TopMetal1 at its real capacity, four threads
     - global route
     -
     -
     -
     - 1 track, 1 edge
     -
     - kept
     - cbb363c
   * - r16
     - outer columns off the core edge, four threads
     - GDS
     - +0.435 (flow, after ECO)
     - 0
     -
     - 1 track, 1 edge
     - 0
     - kept
     - dbc5c3a
   * - r17
     - ECO sizing of the clock leaves, four threads
     - GDS
     - +0.443 (flow, after ECO)
     - 0
     - +0.092
     - 1 track, 1 edge
     - 0
     - kept
     - 43d9a94
   * - r18
     - fanout and port-net fixes, four threads
     - GDS
     - +0.440 (flow, after ECO)
     - 0
     - +0.095
     - 3 tracks, 3 edges
     - 0
     - kept
     - 96e30aa
   * - r19
     - 90 um channels
     - GDS
     - +0.442 (flow, after ECO)
     - 0
     - +0.094
     - 3 tracks, 3 edges
     - 0
     - kept
     - b02b1c8
   * - r20
     - ECO sizing of branches and leaves, two rounds
     - GDS
     - +0.351 (flow, after ECO)
     - 0
     - +0.087
     - 3 tracks, 3 edges
     - 0
     - layout of s05
     - 8936502
   * - s05
     - layout of r20
     - sign-off, SIGNOFF FAIL (clocks)
     - +0.329
     - 0
     - +0.076
     -
     - 0
     - clock pins 164 ps at typical
     - 8936502
   * - r21
     - clock leaves 0.20 ns, tree 0.28 ns
     - GDS
     - +0.366 (flow, after ECO)
     - 0
     - +0.094
     - 3 tracks, 3 edges
     - 0
     - release 1.0
     - a459946
   * - s06
     - layout of r21
     - sign-off, SIGNOFF PASS
     - +0.375
     - 0
     - +0.076
     -
     - 0
     - 2.34 mm2 cells, die 5.35 mm2
     - 9437120
   * - s07
     - clean clone, make signoff with the release bars
     - release sign-off, SIGNOFF PASS
     - +0.375
     - 0
     - +0.076
     - 3 tracks, 3 edges
     - 0
     - same layout as r21, 33.5 min
     - 9ba328b
   * - r22
     - ECO on r21, difference against the release synthesis
     - GDS
     - +0.129 (stage)
     - 0
     - +0.094
     -
     - 0
     - 605 cells added
     - 5c8e571
   * - s08
     - layout of r22, partial sign-off
     - FAIL: setup -0.124, bit 43 differs
     - -0.124
     -
     -
     -
     -
     -
     - 5c8e571
   * - r23
     - ECO, one select, release locked, two repair rounds
     - GDS
     - +0.325 (stage)
     - 0
     - +0.094
     -
     - 0
     - 937 cells added
     - 0edfc9e
   * - s09
     - layout of r23, partial sign-off
     - FAIL: clock branch fanout 9
     -
     -
     -
     -
     -
     -
     - 0edfc9e
   * - r24
     - ECO, copied clock leaves
     - GDS
     - +0.366 (stage)
     - 0
     - +0.094
     -
     - 0
     - 1,047 cells added
     - 158935a
   * - s10
     - layout of r24
     - FAIL: bit 43 in gate simulation, clock pin 159 ps
     -
     -
     -
     -
     -
     -
     - 158935a
   * - r25
     - ECO, difference against the release layout, own leaves
     - GDS
     - +0.366 (stage)
     - 0
     - +0.094
     -
     - 0
     - 1,207 cells added
     - d462323
   * - s11
     - layout of r25
     - FAIL: clock pin 164 ps, 300 registers undecided
     - +0.127
     - 0
     - +0.076
     -
     - 0
     -
     - d462323
   * - r26
     - ECO, sized leaves, release reset tree; release 1.1
     - GDS
     - +0.366 (stage)
     - 0
     - +0.094
     - 36 tracks, 27 edges; then 1, 1 edge
     - 0
     - 993 cells added, 0 moved
     - 902f687
   * - s12
     - layout of r26
     - sign-off, 29 pass, equivalence undecided (tool:)
     - +0.331
     - 0
     - +0.076
     -
     - 0
     - 2.36 mm2 cells, die 5.35 mm2
     - 902f687
   * - s13
     - clean clone, make signoff of both layouts
     - release SIGNOFF PASS; ECO SIGNOFF OPEN (equivalence, tool:)
     - +0.331
     - 0
     - +0.076
     - 3 tracks, 3 edges; ECO rounds 36, then 1
     - 0
     - same layouts as r21 and r26, 66.6 min
     - 023faeb
   * - r27
     - ECO, new registers on release leaves with room
     - stage database
     - +0.326 (stage)
     - 0
     - +0.094
     -
     - 0
     - 912 cells added; spread 0.242 ns
     - scratch stage
   * - r28
     - ECO, new leaves beside siblings, counter branch on the slot gates' net
     - stage database
     - +0.088 (stage)
     - 0
     - +0.094
     -
     - 0
     - 963 cells added; spread 0.230 ns
     - scratch stage
   * - r29
     - ECO, first places from loads only, free sites
     - stage database
     - +0.096 (stage)
     - 0
     - +0.094
     -
     - 0
     - 1,033 cells added
     - scratch stage
   * - r30
     - ECO, sized new leaves, free sites
     - GDS
     - +0.308 (stage)
     - 0
     - +0.094
     -
     - 0
     - 947 cells added; spread 0.188 ns
     - working tree after 92ccc45
   * - s14
     - layout of r30
     - sign-off, SIGNOFF PASS, 30 pass
     - +0.067
     - 0
     - +0.076
     -
     - 0
     - 2.36 mm2 cells
     - working tree after 92ccc45
   * - r31
     - ECO, slot branches from the gates' outputs
     - stage database
     - +0.365 (stage)
     - 0
     - +0.094
     -
     - 0
     - 953 cells added; spread 0.203 ns
     - scratch stage
   * - r32
     - ECO, no branch on a gate's clock net; release 1.1.1
     - GDS
     - +0.333 (stage)
     - 0
     - +0.094
     - 46 tracks, 31 edges; then none
     - 0
     - 958 cells added, 0 moved; spread 0.177 ns
     - b00922e
   * - s15
     - layout of r32, ECO reference as synthesis
     - sign-off, SIGNOFF PASS, 30 pass
     - +0.171
     - 0
     - +0.076
     -
     - 0
     - 2.36 mm2 cells, die 5.35 mm2
     - b00922e
   * - s16
     - clean clone, make signoff of both layouts with the release bars
     - release SIGNOFF PASS; ECO SIGNOFF PASS
     - +0.171
     - 0
     - +0.076
     - 3 tracks, 3 edges; ECO round 1 46, then none
     - 0
     - same layouts as r21 and r32, 52.2 min
     - 3168605
   * - r33
     - merged sources, no new gates
     - GDS
     - +0.196 (stage)
     - 0
     - +0.093
     - not read
     - 0
     - ECO stage as release 1.0
     - e7b4bf7
   * - s17
     - layout of r33
     - sign-off, FAIL on the power goal and the record, 28 pass
     - +0.023
     - 0
     - +0.032
     -
     - 0
     - 149.09 mW
     - e7b4bf7
   * - r34
     - clock gates, 162 in all
     - GDS
     - +0.489 (stage)
     - 0
     - +0.088
     - 91 tracks, 84 edges
     - 0
     - spread 0.413 ns; two memory clocks 0.58 and 0.66 ns early
     - de58e4e
   * - s18
     - layout of r34
     - sign-off, FAIL on electrical (7 slews), 28 pass
     - +0.496
     - 0
     - +0.078
     -
     - 0
     - 88.70 mW
     - de58e4e
   * - r35
     - memory clocks aimed at 0.2 ns early, slews repaired after hold repair
     - GDS
     - +0.318
     - 0
     - +0.063
     - 32 tracks, 24 edges
     - 0
     - spread 0.215 ns; 6 slews over (--only slack,electrical)
     - working tree after de58e4e
   * - r36
     - gates moved to balance their branches
     - ECO stage, first route
     -
     -
     - -0.134 fast (stage, before repair)
     -
     - 280 (router)
     - stopped on the extraction's faults; dropped
     - working tree after de58e4e
   * - r37
     - a third, electrical round of the ECO stage
     - GDS
     - +0.318
     - 0
     - +0.063
     - 32 tracks, 24 edges
     - 0
     - 17 slews over (--only slack,electrical)
     - working tree after de58e4e
   * - r38
     - electrical rounds until the worst slew keeps half the margin; release 1.2
     - GDS
     - +0.389 (stage)
     - 0
     - +0.104
     - 32 tracks, 24 edges
     - 0
     - spread 0.215 ns slow, 0.136 ns fast; DEF md5 577ac86f
     - 7dc64c9
   * - s19
     - layout of r38, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.318
     - 0
     - +0.063
     -
     - 0
     - 88.89 mW; 2.41 mm2 cells, die 5.35 mm2
     - 7dc64c9
   * - s20
     - clean clone of 0022226 in the project's parent folder, make signoff with the release bars
     - SIGNOFF PASS, 30 pass (lock included); make stopped at the power sums
     - +0.318
     - 0
     - +0.063
     - 32 tracks, 24 edges
     - 0
     - same layout as r38; 28.6 min
     - 0022226
   * - s21
     - clean clone of 76c45a7 in the project's parent folder, make signoff with the release bars
     - SIGNOFF PASS, 30 pass (lock included); every project script passed
     - +0.318
     - 0
     - +0.063
     - 32 tracks, 24 edges
     - 0
     - same layout as r38 (DEF md5 577ac86f), 88.89 mW; 26.3 min
     - 76c45a7
   * - r39
     - release 1.2's RTL and flow at 5.88 ns, the measurement
     - clock tree
     - -1.268 (tree, estimated wires)
     - -152.260
     - +0.095 (fast, tree)
     - not routed
     - not routed
     - spread 0.908 ns after the tree
     - f39e3bb
   * - r40
     - memory clocks as designed branches
     - GDS
     - +0.338 (stage)
     - 0
     - +0.101
     - 218 tracks, 160 edges
     - 0
     - spread 0.265 ns slow, 0.167 ns fast; u_weight_bank3 advance 0.707 ns over the limit
     - df752ea
   * - r41
     - channel back halves kept free of cells, on r40
     - global route
     - +0.404 (route estimate)
     - 0
     - not measured
     - 2 tracks, 2 edges
     - not routed
     -
     - fc2bc71
   * - r42
     - memory branches bounded to 0.60 ns, on r40
     - ECO stage stopped
     - +0.173 (route)
     - 0
     - not measured
     - 284 tracks, 174 edges
     - 281 ECO route violations
     - extraction refused the layout (RCX-0577)
     - uncommitted, e69226e's flow
   * - r43
     - shorter input logic, ECO route retried
     - GDS; sign-off slack and electrical
     - +0.302 (sign-off)
     - 0
     - +0.079
     - 359 tracks, 187 edges
     - 0
     - spread 0.187 ns slow, 0.128 ns fast
     - 4691291
   * - r44
     - channel fix on r43
     - GDS
     - +0.219 (stage)
     - 0
     - +0.098
     - none
     - 0
     - spread 0.335 ns; u_act_bank0 lead 0.397 ns after derates
     - ccc8a40
   * - r45
     - memory clocks aimed at 0.50 ns
     - GDS
     - +0.346 (stage)
     - 0
     - +0.225 slow, fast not kept
     - none
     - 0
     - spread 0.325 ns slow, 0.155 ns fast
     - a4ea89e
   * - r46
     - clock nets on Metal4 to TopMetal1, six threads
     - GDS
     - +0.326 (stage)
     - 0
     - +0.099
     - 1 track, 1 edge
     - 0
     - spread 0.138 ns slow, 0.095 ns fast
     - 8b03f5e's flow
   * - r47
     - r46 on eight threads
     - GDS
     - +0.326 (stage)
     - 0
     - +0.099
     - 1 track, 1 edge
     - 0
     - same as r46; sign-off's netlist reader refused a name shared by a buffer and its net
     - 8b03f5e
   * - r48
     - delay nets renamed; release 1.3
     - GDS
     - +0.326 (stage)
     - 0
     - +0.099
     - 1 track, 1 edge
     - 0
     - spread 0.138 ns slow, 0.095 ns fast; 2.40 mm2 cells
     - 271e160
   * - s22
     - clean clone of release 1.2 (7850a1b) in the project's parent folder, --only lock
     - lock check FAIL on the limits' period alone
     -
     -
     -
     -
     -
     - release 1.2 is signed off at 6.45 ns
     - 7850a1b
   * - s23
     - layout of r48, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.272
     - 0
     - +0.064
     - 1 track, 1 edge
     - 0
     - 99.78 mW; 2.40 mm2 cells, die 5.35 mm2; make signoff then failed the starting utilization, which took its open row after, and the power sums ran alone
     - 271e160
   * - s24
     - clean clone of c78619c in the project's parent folder, make signoff with the release bars
     - SIGNOFF PASS, 30 pass (lock included); every project script passed
     - +0.272
     - 0
     - +0.064
     - 1 track, 1 edge
     - 0
     - same layout as r48 (DEF md5 f6c64fa4), 99.78 mW; 56.1 min beside a CI dry run
     - c78619c
   * - r49
     - release 1.4's RTL (masks tied and merged, one-net hold multiplexers gone), chains stitched after global placement
     - routed (flow's ECO stage)
     - +0.355
     - 0
     - -0.033 fast
     - 1 track, 1 edge
     - 0
     - floorplan 2,292,498 um2 (61.44%); the first flop of every chain missed hold from its unbuffered scan input; database not kept
     - 1decc5c
   * - r50
     - r49 with a buffer at each scan input
     - routed
     - +0.369
     - 0
     - +0.098 fast
     - 1 track, 1 edge (below u_act_bank1's south-east corner)
     - 0
     - tree of inverters and buffers: mean insertion 1.626 ns, spread 0.238 ns, u_weight_bank2 advanced 0.701 ns; routed cells 2,297,883 um2; DEF md5 eb48f453
     - e16bf93
   * - r51
     - r50 with the tree of buffers alone (-buf_list)
     - routed
     - +0.485
     - 0
     - +0.100 fast
     - 1 track, 1 edge
     - -
     - insertion 2.004 ns, spread 0.191 ns, two memories advanced 0.716 and 0.717 ns; not kept
     - 0f4abe2 and a flow variant
   * - r52
     - r51 with -max_skew 0.08
     - routed
     - +0.411
     - 0
     - +0.089 fast
     - 1 track, 1 edge
     - -
     - insertion 2.196 ns, spread 0.178 ns, u_act_bank1 advanced 0.705 ns; not kept
     - 0f4abe2 and a flow variant
   * - r53
     - memory branch buffers (sg13g2_buf_16) beside the tapped net's driver, -max_skew 0.08
     - routed
     - +0.222 (recovery)
     - 0
     - +0.097 fast
     - 1 track, 1 edge
     - -
     - spread 0.143 ns; u_weight_bank2 advanced 0.797 ns, its 1,418 um branch wire faster than priced; not kept
     - 0f4abe2 and a flow variant
   * - r54
     - r53 with a lead of 0.45 ns after derates
     - routed
     - +0.380
     - 0
     - +0.101 fast
     - none
     - 0
     - spread 0.151 ns; tree of 13 levels with inverter pairs at the leaves; routed cells 2,319,698 um2; hand-off views 8.5 ps early on east outputs; DEF md5 5fffa0fe
     - 439f9b8
   * - r55
     - r54 at -max_skew 0.12
     - routed
     - +0.402
     - 0
     - +0.097 fast
     - none
     - -
     - insertion 1.573 ns, spread 0.209 ns, u_act_bank2 advanced 0.719 ns, views 4.6 ps early; not kept
     - 439f9b8 and a flow variant
   * - r56
     - r55 with buffers alone
     - routed
     - +0.408
     - 0
     - +0.095 fast
     - none
     - -
     - insertion 1.928 ns, spread 0.238 ns, u_tile_store0 advanced 0.707 ns; not kept
     - 439f9b8 and a flow variant
   * - r57
     - r56 with a 0.60 ns advance bound in the branch design
     - routed
     - +0.408
     - 0
     - +0.095 fast
     - none
     - -
     - the same arrivals as r56 after routing; views 7.7 ps early; not kept
     - 439f9b8 and a flow variant
   * - r58
     - r54 with a buffer back at each port's pin (release layout)
     - routed
     - +0.365
     - 0
     - +0.099 fast
     - none
     - 0
     - floorplan 2,292,498 um2 (61.44%), routed cells 2,325,582 um2; spread 0.125 ns slow, 0.080 ns fast; insertion 1.914 ns; views within 1.8 ps; DEF md5 22624a3f
     - b9ccd49
   * - r59
     - r58 at -max_skew 0.12
     - routed
     - -
     - -
     - -
     - 1 track, 1 edge
     - -
     - tree of inverters and buffers, 44,638 um2; spread 0.206 ns; memory clocks within their limits; power not measured; not kept
     - 891e86f and a flow variant
   * - r60
     - r58 with the tree sized down for power after it is built
     - routed
     - -
     - -
     - -
     - none
     - 0
     - clock estimate 23.62 mW (27.91 in r58); spread 0.183 ns slow, 0.089 ns fast; not kept
     - 891e86f and a flow variant
   * - r61
     - r60 with sizing and delay buffers on the extracted wires in the ECO stage (release layout)
     - routed
     - +0.396
     - 0
     - +0.105 fast
     - none
     - 0
     - tree 45,846 um2 (72,638 in r58), 9 delay buffers; routed cells 2,298,420 um2; spread 0.146 ns slow, 0.081 ns fast; insertion 1.967 ns; DEF md5 36db5592
     - 5b9dd89
   * - s25
     - layout of r50, --record (figures not kept in signoff.csv)
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.224
     - 0
     - +0.075
     - 1 track, 1 edge
     - 0
     - 97.59 mW (clock network 20.36); 2.298 mm2 cells
     - e16bf93
   * - s26
     - layout of r54, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.184
     - 0
     - +0.067
     - none
     - 0
     - 104.43 mW (clock network 26.94); 2.320 mm2 cells
     - 439f9b8
   * - s27
     - clone of release 1.3 (0b26418) beside the project, --only lock
     - SIGNOFF FAIL: the lock check fails on signoff/tanzanite.limits.toml alone
     - -
     - -
     - -
     - -
     - -
     - the limits gained the goal on standard-cell area
     - 0b26418
   * - s28
     - layout of r58, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.371
     - 0
     - +0.082
     - none
     - 0
     - 104.75 mW (clock network 27.38); 2.326 mm2 cells
     - e3fe748
   * - s29
     - layout of r61, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.345
     - 0
     - +0.075
     - none
     - 0
     - 98.71 mW (clock network 21.79); 2.298 mm2 cells
     - 5b9dd89
   * - s30
     - clean clone of 954089b beside the project, make signoff SIGNOFF_FLAGS=--release
     - sign-off, SIGNOFF PASS, 30 pass; project scripts pass
     - +0.345
     - 0
     - +0.075
     - none
     - 0
     - same DEF as r61 (36db5592) and the same figures as s29; 63.8 minutes
     - 954089b
   * - r62
     - release 1.4's RTL with the spare field, clock gate enable tied low
     - ECO stage, stopped
     - +0.398 (before the ECO)
     - 0
     - +0.036 fast (before the ECO)
     - 1 track on 1 edge
     - not run
     - start 61.90%; 140 spare flops unclocked in function mode
     - fc270a1
   * - r63
     - enable from the set's first flop; tree window and ECO aim 0.120 ns
     - routed
     - +0.404
     - 0
     - +0.102 fast
     - 1 track on 1 edge
     - 0
     - 2,011 delay buffers; spread 0.141 ns slow, 0.091 ns fast; five memory clocks advance past 0.7 ns
     - 2eed667 with both aims at 0.120 ns
   * - r64
     - sets off the open pin edges; ECO aim 0.130 ns with a 0.02 ns guard
     - routed
     - +0.420
     - 0
     - +0.102 fast
     - none
     - 0
     - 142 delay buffers; spread 0.142 ns slow, 0.095 ns fast
     - bb75c15
   * - r65
     - r64 with a third full ECO round
     - routed
     - +0.420
     - 0
     - +0.102 fast
     - none
     - 0
     - spread 0.141 ns slow, 0.088 ns fast; not kept
     - bb75c15 with a third full round
   * - r66
     - r64 with a last ECO round that only delays early registers (release layout)
     - routed
     - +0.449
     - 0
     - +0.102 fast
     - none
     - 0
     - routed cells 2,317,684 um2, spares 24,131 um2, tree 40,679 um2 with 381 delay buffers; spread 0.136 ns slow, 0.103 ns fast; DEF md5 4b3efc15
     - 3b60747
   * - m1
     - scratch metal change on r66 (not released): one spare flop and two gates of spare_c4_r3
     - routed, frozen check
     - +0.356
     - 0
     - +0.071
     - not run
     - 0
     - 10 spare pins, 9 nets routed again; 0 cells added, removed, moved or resized; frozen, slack, routing and antenna pass
     - d7946db
   * - s31
     - layout of r66, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.356
     - 0
     - +0.071
     - none
     - 0
     - 97.79 mW (clock network 20.81, spares 0.19); 2.318 mm2 cells
     - 3b60747
   * - s32
     - clean clone of bf6bbf4 beside the project, make signoff SIGNOFF_FLAGS=--release
     - sign-off, SIGNOFF PASS, 30 pass; project scripts pass
     - +0.356
     - 0
     - +0.071
     - none
     - 0
     - same DEF as r66 (4b3efc15), base fingerprint matched, the same figures as s31; 75.8 minutes
     - bf6bbf4
   * - r67
     - release 1.5's flow on the RTL with the reset mends
     - routed
     - +0.411
     - 0
     - +0.103 fast
     - 1 track
     - not read
     - spread 0.138 ns; two memory clocks advance 0.749 and 0.751 ns
     - c5a7388
   * - r68
     - ECO stage holds the memories' advance to 0.65 ns; reset tree bounds
     - routed
     - +0.359
     - 0
     - +0.102 fast
     - 2 tracks
     - not read
     - spread 0.132 ns; rst_n to the bypass multiplexer 1.02 ns against 1.0 ns
     - 04de99c
   * - r69
     - 1.0 ns bound ends at the synchronizer; Metal2 reserve 0.60
     - routed
     - +0.207
     - 0
     - +0.099 fast
     - 1 track
     - 0
     - spread 0.156 ns (four spare gates on one long leaf)
     - 9fe3a43
   * - r70
     - leaf trim counts registers behind gates; Metal2 reserve 0.5
     - routed
     - +0.242
     - 0
     - +0.104 fast
     - 1 track
     - not read
     - spread 0.144 ns; DEF md5 5f5dd9cd
     - 6ae6fdf
   * - r71
     - 30% of the channel mouths kept from the placer
     - ECO stage, stopped
     - -
     - -
     - -
     - 2 tracks
     - -
     - overflow moved to the corners of the mouths; reverted
     - d90dd4f
   * - r72
     - full global route after the global-route repairs
     - routed
     - +0.201
     - 0
     - +0.100 fast
     - none
     - not read
     - spread 0.171 ns
     - 6e22dfa
   * - r73
     - r72 with up to two more delay rounds
     - routed
     - +0.201
     - 0
     - +0.100 fast
     - none
     - not read
     - spread 0.171 ns; the rounds added two buffers; reverted with r72's change
     - cb91609
   * - r74
     - r70's flow (release 1.6 layout)
     - routed
     - +0.242
     - 0
     - +0.104 fast
     - 1 track, open
     - 0
     - same DEF as r70 (5f5dd9cd); spread 0.144 ns slow, 0.093 ns fast; advance 0.542 to 0.647 ns
     - 70c1e57
   * - r75
     - the reset bound read again after the scan swap (not committed)
     - routed
     - +0.163
     - 0
     - +0.097 fast
     - 1 track
     - not read
     - another layout: spread 0.162 ns; not kept
     - 70c1e57 and a trial
   * - m2
     - scratch metal change on r74 (not released): the ten spare pins of m1
     - routed
     - -
     - -
     - -
     - not run
     - 0
     - start check passed; 9 nets routed again; frozen, slack, routing and antenna pass, 0 cells added, removed, moved or resized
     - d5b6451
   * - s33
     - layout of r74, --record
     - sign-off, SIGNOFF PASS, 29 pass
     - +0.201
     - 0
     - +0.069
     - 1 track, open
     - 0
     - 97.99 mW; 2.342 mm2 cells; project scripts pass once the views and routed checks were mended
     - 70c1e57
   * - s34
     - clean clone of bead0fd beside the project, make signoff SIGNOFF_FLAGS=--release
     - sign-off, SIGNOFF PASS, 30 pass; project scripts pass, overflow open as listed
     - +0.201
     - 0
     - +0.069
     - 1 track, open
     - 0
     - same DEF as r74 (5f5dd9cd), the same figures as s33; 35 minutes
     - bead0fd
