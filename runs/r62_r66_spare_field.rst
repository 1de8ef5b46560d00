Release 1.5: the spare field (runs r62 to r66, m1)
==================================================

Release 1.5 is release 1.4's RTL, ports, clock, floorplan, power grid and
memory branches with a field of spare cells in its base layers. Runs r62 to
r66 built the layout from synthesis with the field, r66 is the release
layout, and run m1 is the metal-only stage's scratch change on it, which is
not released. Sign-off run s31 judged r66.

The field
---------

``flow/spares.tcl`` places 70 sets in the floorplan stage, after the power
grid, on a grid of 10 columns by 7 rows over the core (pitch 271.2 x
276.5 um). A set is 22 cells in three rows, 31.68 x 11.34 um and 344.7 um2:
two ``sg13g2_sdfrbpq_1`` behind an ``sg13g2_slgcp_1`` of their own, two each
of NAND2, NOR2 and inverter (``_2``), two ``sg13g2_xor2_1``, one each of
MUX2, AOI21, OAI21, NAND3 and ``sg13g2_buf_4``, two ``sg13g2_antennanp`` and
four ``sg13g2_tielo``. The field is 1,540 cells and 24,131.5 um2.

In r66, 56 sets lie within 2.5 um of their grid point. Three (``c0`` to
``c2`` of row 5) moved 50 um into the front half of the channel below
``u_tile_store0``, since their points fall on the halo of ``u_tile_store1``.
Eleven moved about 38 um off the pin edges of the open memory rows (rows 0
and 6, columns 3 to 9 and 3 to 6). ``make spares`` on r66:

.. code-block:: text

    pass  set places: 70 of 70 sets placed, grid pitch 271.2 x 276.5 um, farthest from its grid point spare_c2_r5 by 50.3 um
    pass  register reach: 20767 registers (2 unscanned among them), farthest u_framer.frame_slot\[1\].words\[2\].data\[27\]$_DFF_P_ at 275.0 um from spare_c4_r3, 0 beyond 320 um
    pass  tie fanout: 280 tie nets, at most 8 loads against the library's 8, 0 over or without loads, 0 loads outside their set
    pass  clock gate clocks: 70 of 70 on the free tree with 9 to 10 cells below port clk, 45 leaf nets
    pass  clock gate enables: 70 of 70 held low, 0 by a tie cell and 70 by a flop of their set
    pass  masters and places: 1540 spares in the floorplan, 0 missing, 0 resized, 0 moved, 0 not in the floorplan, 0 lines unparsed
    spares on the routed database: 21 passed, 0 failed

The floorplan database starts at 61.90% of the core (cells 2,316,630 um2,
44.15%, memories 17.76%), against release 1.4's 61.44%. ``make
check-outline-faults`` builds the field again on a grid of 12 by 9 sets,
which gives 62.15%, and the outline check fails it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - spread slow / fast (ns)
     - note
   * - r62
     - first field, clock gate enable on a tie cell
     - 1 track over at H (886, 187)
     - not measured
     - 140 spare flops unclocked in function mode; stopped in the ECO stage
   * - r63
     - enable from the set's first flop; tree window 0.120 ns, ECO aim
       0.120 ns
     - 1 track over at H (1555, 1757)
     - 0.141 / 0.091
     - 2,011 delay buffers; five memory clocks advance 0.705 to 0.972 ns
   * - r64
     - sets off the open pin edges; ECO aim 0.130 ns, delayed registers
       at most 0.02 ns below the latest
     - none
     - 0.142 / 0.095
     - 142 delay buffers
   * - r65
     - r64 with a third full ECO round
     - none
     - 0.141 / 0.088
     - not kept
   * - r66
     - r64 with a last ECO round that only delays early registers
     - none
     - 0.136 / 0.103
     - release layout, DEF md5 4b3efc15

Causes and fixes
----------------

The plan tied the spare clock gate's enable low. Timing analysis then reads
the gated clock as a constant, and on r62's tree ``check_setup`` reported 140
unclocked register pins in function mode, which sign-off's constraint check
would fail. The enable now comes from the set's first flop, which resets to 0
and loads its tied-low data, so the gate stays shut in function mode and the
flops are timed.

r62 and r63 each left one track over the adjusted capacity in global
routing, both beside a set on the pin edge of an open memory row: at the
mouth of the channel above ``u_weight_bank0`` among its transport nets, and
below ``u_act_bank1`` among its transport and the column feeders' nets. Those
rows hold the wrapper registers and the pins' wires. Sets now keep clear of a
band 40 um beyond the halo along such an edge, and of the narrow gap to the
next memory of the row. r64 and r66 had no overflow.

The register spread kept only 4 ps in release 1.4 (0.146 ns, run r61). r63
aimed the ECO stage at 0.120 ns (0.114 ns without the derate): it added 435
delay buffers in the first round and 1,576 in the second, the delayed spare
flops came in latest once their new wires were routed (1.941 ns), the
spread ended at 0.141 ns, and the mean insertion rose so that five memory
clocks advanced past 0.7 ns. r64 aimed at 0.130 ns and kept a delayed
register at least 0.02 ns below the latest. The stage ended its second round
at 2.239 to 2.369 ns with the derate, 0.124 ns without it, and the routed
layout read 0.142 ns. In each run the last round's result moved by about
0.017 ns once routed, since the cells that a round resizes are timed on their
old wires. A third full round (r65) measured 0.143 ns on the routed tree and
ended at 0.141 ns. In r66 the last round resizes no clock cell and only
delays the drivers whose registers the routed tree left early (200 buffers
added and 25 taken back, then 39 and 19), followed by the timing repair. The
latest registers are then not touched, and the spread read 0.136 ns slow and
0.103 ns fast, 14 ps and 47 ps inside the plan's 150 ps.

Run r66, routed (``make clock-arrivals``, ``make area-by-kind``):

- register spread 0.136 ns slow (2.133 to 2.269 ns), 0.103 ns fast (0.893
  to 0.996 ns); mean insertion 2.211 ns slow (r61 1.967 ns)
- memory clock leads 0.542 to 0.631 ns after derates; advance 0.583 to
  0.685 ns slow and 0.243 to 0.292 ns fast
- ECO stage: setup +0.393 ns slow and hold +0.062 ns fast before it,
  +0.449 ns and +0.102 ns after it

Area after routing, in um2 (``make area-by-kind`` on the final database):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.4 (r61)
     - r66
   * - spare cells
     - none
     - 24,131 (1,540 cells)
   * - clock tree (delay buffers included)
     - 45,846 (3,904 cells, 9 delay buffers)
     - 40,679 (4,422 cells, 381 delay buffers)
   * - hold cells
     - 21,909 (2,492 cells)
     - 17,494 (1,926 cells)
   * - repair buffers
     - 101,120
     - 105,478
   * - combinational logic
     - 700,986
     - 702,479
   * - total standard cells
     - 2,298,420
     - 2,317,684

The scratch metal change (run m1)
---------------------------------

Run m1 is the metal-only stage (``make metal-change``) on r66's routed
database with ``eco/scratch_spare_change.tcl``, which is not released. The
stage first checked the start against the base fingerprint of r66 (309,417
placed instances and the GDS layers below Metal1), then joined set
``spare_c4_r3``: an XOR2 of two requantize register outputs feeds the first
spare flop, a NAND2 of the XOR2 and a third register output feeds the second,
and a spare inverter whose input stays tied low drives the clock gate's
enable high.

.. code-block:: text

    pass  metal start: 309417 instances as in flow/base_fingerprint
    Metal change: spare_c4_r3_clock_gate_1/GATE from {spare_c4_r3_enable} to {spare_c4_r3_change_high}
    Metal change: spare_c4_r3_flop_1/D from {spare_c4_r3_low_1} to {spare_c4_r3_change_xor}
    Metal change: 10 spare pins reconnected, 9 nets routed again, 0 routing violations, 0 antenna violations, written to .../metal/6_1_fill.odb

The stage took 1.7 minutes on eight threads with the final report and GDS.
Sign-off on ``signoff/tanzanite-metal.toml``, ``--only
frozen,slack,routing,antenna`` on four threads (29 minutes), passed all four:
the frozen check kept the base layers, pins and outline of r66's routed DEF,
with cells_added, cells_removed, cells_moved and cells_resized all 0 and
nets_rerouted 9. Setup slack was +0.356 ns slow and hold slack +0.071 ns fast
in function mode, with 0 routing and antenna violations. The change alters
the function by design, so the bench, equivalence and the other checks were
not run on it, and the goals check, which holds the cell counts to 0, was
left out of the ``--only`` list.

Timing by class on run r66, worst slack in ns with the flow's extraction of
the final layout, function mode (``make endpoint-classes
ENDPOINT_STAGE=6_final``); sign-off's figures of run s31 follow below:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup slow
     - setup fast
     - hold fast
     - hold slow
   * - west input
     - 146
     - +0.405
     - +1.804
     - +0.166
     - +0.484
   * - east output
     - 66
     - +1.073
     - +2.281
     - +0.301
     - +0.808
   * - other ports
     - 138
     - +0.461
     - +2.003
     - +0.132
     - +0.357
   * - accumulate loop
     - 3,168
     - +0.449
     - +3.491
     - +0.260
     - +0.696
   * - memory read
     - 640
     - +0.460
     - +3.793
     - +1.482
     - +4.209
   * - memory write
     - 1,006
     - +2.052
     - +4.101
     - +0.102
     - +0.223
   * - clock-gate enable
     - 232
     - +0.852
     - +3.693
     - +0.173
     - +0.488
   * - scan input
     - 20,905
     - +1.311
     - +2.189
     - +0.104
     - +0.286
   * - reset
     - 1,034
     - +1.302
     - +2.719
     - +0.386
     - +0.973
   * - every other register (worst unit)
     -
     - +0.559 (u_framer)
     - +3.599 (u_framer)
     - +0.119 (u_framer)
     - +0.361 (u_sequencer)

Sign-off
--------

Run s31 is a whole sign-off run with ``--record`` on run r66, on eight
threads in 41 minutes: ``SIGNOFF PASS``, 29 passed. ``make signoff`` then
found ``tools/tools.mk`` newer than the synthesis stamp (the metal-only
stage's router option), built the layout again from synthesis and gave the
same DEF (md5 4b3efc15), and its project scripts passed once the views check
left the spare gates' open outputs out of the unannotated drivers and the
power table set the spare flops apart.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 616 s
    PASS  slack        42 of 42 items passed, 641 s
    PASS  constrained  19 of 19 items passed, 1113 s
    PASS  power        3 of 3 items passed, 1403 s
    figures: ... cell_area_um2=2.3177e+06 wire_length_um=6.8143e+06 power_mw=97.787
             period_ns=5.88 setup_slack_ns=0.35566 hold_slack_ns=0.070571 ...
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run s32 is a fresh clone of commit bf6bbf4 placed where the lock check runs,
with ``make signoff SIGNOFF_FLAGS=--release`` on eight threads. It rebuilt the
same layout (DEF md5 4b3efc15), whose placed instances and base layers
``make check-base`` then matched with ``flow/base_fingerprint``, passed the
sign-off with the release bars (``SIGNOFF PASS tanzanite: 30 passed``, lock
and record included, the same figures as s31), and every project script of
``make signoff`` passed; make exited 0 after 75.8 minutes, beside two
continuous-integration runs.

Power on the workload at the typical corner, in mW (sign-off's instance
table, ``make power-groups``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4, s29 (r61)
     - release 1.5, s31 (r66)
   * - sequential
     - 57.67
     - 57.59
   * - clock network
     - 21.79
     - 20.81
   * - combinational
     - 13.51
     - 13.63
   * - macros
     - 5.75
     - 5.75
   * - total
     - 98.71
     - 97.79
   * - of which the spare field
     - none
     - 0.195 (70 clock gates 0.176, 140 flops 0.018, gates and ties 0)

Setup and hold in function mode, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, s29
     - release 1.5, s31
   * - setup slow / typical / fast
     - +0.345 / +1.270 / +1.793
     - +0.356 / +1.286 / +1.793
   * - hold slow / typical / fast
     - +0.274 / +0.161 / +0.075
     - +0.263 / +0.156 / +0.071
   * - scan shift setup, slow
     - +5.218
     - +5.519
   * - port skew, clock pin slew at typical
     - 0.101 ns, 128 ps
     - 0.110 ns, 139 ps
   * - IR drop
     - 0.048%
     - 0.041%

Not run: the kit's extra DRC rules, which a release leaves out above 10,000
cells. The timing views check of ``make check-views`` was not fault-tested
for the open outputs that it now leaves out.
