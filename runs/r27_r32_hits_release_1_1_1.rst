Runs r27 to r32, s14 and s15: the hit-count ECO signed off (release 1.1.1)
============================================================================

Release 1.1.1 builds the hit-count change of release 1.1 again on the routed
database of run r21, with the same patch, frozen keeps and goals. Three things
changed: the equivalence reference of sign-off, the clock leaves of the new
registers, and the placement and reporting of the stage's cells. Runs r27 to
r31 were variants of the stage run outside the flow from the same release
database, with their scripts in a scratch folder; r30 and r32 were built by
``make hits-flow``, and r32 is the layout of release 1.1.1 (commit b00922e;
the message filter added afterwards changes no cell or wire, DEF md5
``eeb8737f``).

Equivalence reference
---------------------

In run s12, sign-off's equiv compared the ECO layout with the patched RTL's own
synthesis and left 300 accumulator bits of 15 unchanged array cells
undecided, because that synthesis built their products anew. The reference is
now the patch written on the release synthesis (``make hits-reference``,
``build/hits/eco/reference.v``): the release's synthesized netlist with the
patch's 506 cells and 16 rewired register pins, 369 joins made by net name and
36 by function. One join of the patch is a complement that only the layout's
repair made (the inverter ``rebuffer25915``), and that inverter is copied from
the layout. On the r26 layout, ``signoff run --only equiv`` with this
reference passed in 43 s with every point decided::

    PASS  equiv        6 of 6 items passed, 43 s
    equiv registers pass 21303 of 21303 registers' next states proved equal to the synthesised netlist

The project's proof, ``make VARIANT=hits equivalence``, proves the reference
(107 s) and the layout netlist (105 s) EQUIVALENT to the patched RTL. Its
fault target, a copy of the reference with the D pin of ``u_framer.out_data[40]``
inverted, ends NOT-EQUIVALENT with one difference and a counterexample (96 s),
and the target fails when given the good reference's report. An inverter on
a frame slot's hit register was tried first: the proof ended without an
answer after 801 s, since the bit shows only when an event is sent, so that
fault was replaced.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 12 16

   * - run
     - clock leaves of the new registers
     - stage setup (ns)
     - spread slow (ns)
     - spread fast (ns)
     - cells added
   * - r26
     - release 1.1: copied leaf paths stacked at the registers
     - +0.366
     - 0.410
     - 0.170
     - 993
   * - r27
     - join release leaves that have room, bounded by their transition
     - +0.326
     - 0.242
     - 0.114
     - 912
   * - r28
     - new leaves beside their siblings; the counter's branch through
       ``clknet_leaf_11_clk``
     - +0.088
     - 0.230
     - 0.113
     - 963
   * - r29
     - as r26, with first places from the loads only (reset and scan
       enable left out) and free sites
     - +0.096
     -
     -
     - 1,033
   * - r30
     - as r28, first places as r26, free sites, sized leaves, one delay cell
     - +0.308
     - 0.188
     - 0.112
     - 947
   * - r31
     - as r30, slot branches from the gates' own outputs
     - +0.365
     - 0.203
     - 0.112
     - 953
   * - r32
     - as r30, no branch on a net that feeds a clock gate
     - +0.333
     - 0.177
     - 0.112
     - 958

Spreads are those of ``scripts/clock_arrivals.tcl`` on the stage's database,
without derates; the release's are 0.156 ns slow and 0.114 ns fast. Stage
setup is the stage's own extraction after its last round.

r27 hung each new register on the nearest release leaf of its branch with
fewer than 8 loads and room under a 0.20 ns transition. Once routed again,
those leaves arrived much later than their load suggested: ``clknet_leaf_346_clk``
went from 4 to 8 loads and its registers from 1.665 to 1.795 ns (derated, at
the slow corner), so the free tree's latest register moved by 0.13 ns. No later run puts a
register on a release leaf.

r28 gave each branch new leaves, copies of the nearest release leaf's driver
standing beside it, up to the first net with room. For the counter that net
was ``clknet_leaf_11_clk``, which also clocks the four frame slots' gates, so
every slot register and the framer's send logic arrived later, and the repair
could not bring ``loaded_count[0]`` to ``prefetch_data[49]`` above +0.088 ns.

r29 tried first places from the loads alone, one point for each signal and
the reset and scan enable trees left out. The new gates then sat between the
frame slots and the prefetch registers away from the release cone they
join, and the repair stopped at +0.096 ns (``RSZ-0062``). The same free sites
with r26's first places (every pin of each joined net) gave +0.308 ns, so
r26's first places were kept.

r30 is the first layout built by the flow (run s14 below). r31 started the
slot branches at the gates' own outputs, which left the slots' release nets
alone but loaded the weak gates: every slot register arrived about 0.03 ns
later than with the branches on the parent nets (r32). r32 refuses a branch on any net that feeds a clock gate and takes
the next nearest leaf instead.

Clock arrivals
--------------

.. list-table:: Arrival ranges at the slow corner (ns, without derates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - branch
     - release 1.0 (r21)
     - release 1.1 (r26)
     - release 1.1.1 (r32)
   * - free-running tree
     - 1.467 to 1.612
     - 1.310 to 1.642
     - 1.473 to 1.640
   * - frame slot 0
     - 1.569 to 1.580
     - 1.593 to 1.710
     - 1.623 to 1.642
   * - frame slot 1
     - 1.574 to 1.578
     - 1.610 to 1.656
     - 1.626 to 1.650
   * - frame slot 2
     - 1.563 to 1.580
     - 1.596 to 1.720
     - 1.620 to 1.647
   * - frame slot 3
     - 1.560 to 1.578
     - 1.560 to 1.709
     - 1.594 to 1.638
   * - all registers, slow
     - 1.467 to 1.623, 0.156
     - 1.310 to 1.720, 0.410
     - 1.473 to 1.650, 0.177
   * - all registers, fast
     - 0.633 to 0.747, 0.114
     - 0.577 to 0.747, 0.170
     - 0.635 to 0.748, 0.112

In r32 the counter's 18 registers hang on three new leaves whose drivers copy
those above ``clknet_leaf_278_clk``, ``clknet_leaf_280_clk`` and
``clknet_leaf_354_clk``, and each frame slot's 16 registers on two copies of a
slot leaf's inverter on that slot's parent net. The stage sized the slot
leaves to ``sg13g2_inv_4`` (one ``sg13g2_inv_8``) and gave one counter leaf a
``sg13g2_dlygate4sd1_1`` ahead of it, since it stayed early at
``sg13g2_buf_1``. Its log, with the stage's derated timing, gives the new
registers against the release registers of their branch::

    ECO after clock max _000646_: release 32 from 1.710 to 1.724 ns, new 16 from 1.704 to 1.711 ns, 8 outside
    ECO after clock max _000647_: release 32 from 1.707 to 1.713 ns, new 16 from 1.719 to 1.732 ns, 16 outside
    ECO after clock max _000648_: release 32 from 1.701 to 1.718 ns, new 16 from 1.714 to 1.730 ns, 8 outside
    ECO after clock max _000649_: release 32 from 1.690 to 1.719 ns, new 16 from 1.673 to 1.720 ns, 12 outside
    ECO after clock max clk: release 11841 from 1.546 to 1.722 ns, new 18 from 1.603 to 1.639 ns, 0 outside

The counter's registers lie within the free tree's range. The slot registers
lie within 0.02 ns of their slot's range, which is itself only 0.006 to
0.03 ns wide; those of slot 1 are up to 0.019 ns late, those of slot 3 up to
0.017 ns early. The fast corner's spread is within the release's. At the slow
corner the spread is 0.177 ns against the release's 0.156 ns: the slot
registers of the release arrive about 0.06 ns later than in release 1.0,
because each slot's parent net carries two more inverters and their wires
(``clknet_2_0__f__000646_`` from 72 to 101 fF), and they now set the latest
arrival. The row ``clock_skew`` gives both layouts' figures.

Repair and placement
--------------------

.. list-table:: Repair cells by the check they answer
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - r26
     - r32
   * - setup
     - 422
     - 391
   * - hold
     - 8
     - 8
   * - fanout
     - 19
     - 22
   * - transition and capacitance
     - 18
     - 18
   * - all
     - 467
     - 439

.. list-table:: Repair cells by the net they serve
   :header-rows: 1
   :widths: 40 30 30

   * - driver of the net
     - r26 (nets, cells)
     - r32 (nets, cells)
   * - release cell
     - 139, 247
     - 127, 219
   * - new gate
     - 126, 220
     - 121, 194
   * - new register
     - 0, 0
     - 12, 26

r26's counts come from its database with the same grouping as the stage's
``eco_repair.tsv``, taking the check from the repair cell's name. Half of the
repair cells sit on release nets that the change loads: the joins add loads
to release nets on the framer's send paths (``_070179_``, 23 loads over
196 um, took 12), and the setup repair isolates the release paths from them.
Most of the rest sit on the new gates' own nets, which run from the release
nets they join to the prefetch registers, 100 to 300 um for 219 of the 439
cells and more for 82. The setup margin of 0.3 ns is not the cause: the
stage's extraction reads the change's own paths 0.2 ns better than sign-off
on average and up to 0.27 ns (112 endpoints of r26, stage +0.598 ns against
sign-off's +0.330 ns at ``prefetch_data[51]``; 0.24 ns in r30), so a smaller
margin would have left negative slack at sign-off. The margin stays. The
area price of the repair (``-area_per_period 20``) was not varied.

Every new cell now takes the free row stretch nearest its first place, at
most 99.5 um away, before legalization, and legalization moves none
(``ECO legalize: largest move 0.0 um``), where r26 moved frame-slot registers
up to 165 um. The goal on cells added is tightened from 1,400 to 1,100; no
cell moves.

Sign-off
--------

s14 (r30, ``--record``) passed, but at +0.067 ns on ``loaded_count[0]`` to
``prefetch_data[48]``, the counter's branch on ``clknet_leaf_11_clk`` having
delayed the framer's launch leaf. s15 (r32, ``--record``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    goals cells_added pass 958 (at most 1400)
    goals cells_moved pass 0 (at most 0)
    slack setup/func/slow_1p08V_125C pass 0.17129 ns (at least 0), u_framer.loaded_count[0]$_DFFE_PN0P_/Q to u_framer.prefetch_data[51]$_DFFE_PN0P_/D
    slack hold/func/fast_1p32V_m40C pass 0.076274 ns (at least 0)
    clocks slew/func/typ_1p20V_25C pass 132.79 ps (at most 150)
    SIGNOFF PASS tanzanite_hits: 30 passed; not applicable: rebuilt, levels, faults, record

The routed checks of ``make hits-checks`` first failed on r32 with three
``STA-3192`` warnings of the stage (a new pin on a net whose release
parasitics lack it), since the check fails on any timing warning in the flow's
logs. The stage now holds that message back with its reason; the layout built
again is the same (DEF md5 ``eeb8737f``).

.. list-table:: Worst function-mode setup by class (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - class
     - slow, 1.0
     - slow, 1.1
     - slow, 1.1.1
     - fast, 1.0
     - fast, 1.1
     - fast, 1.1.1
   * - memory read
     - +0.375
     - +0.375
     - +0.375
     - +4.087
     - +4.087
     - +4.087
   * - accumulate loop
     - +0.548
     - +0.548
     - +0.548
     - +3.917
     - +3.917
     - +3.917
   * - ports
     - +0.563
     - +0.497
     - +0.497
     - +2.235
     - +2.214
     - +2.214
   * - other (framer, counter)
     - +0.602
     - +0.331
     - +0.171
     - +4.002
     - +3.987
     - +3.991

.. list-table:: Worst function-mode hold by class (ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - class
     - fast, 1.0
     - fast, 1.1
     - fast, 1.1.1
     - slow, 1.0
     - slow, 1.1
     - slow, 1.1.1
   * - scan
     - +0.076
     - +0.076
     - +0.076
     - +0.303
     - +0.303
     - +0.303
   * - memory write
     - +0.083
     - +0.083
     - +0.083
     - +0.218
     - +0.218
     - +0.218
   * - other
     - +0.086
     - +0.086
     - +0.086
     - +0.356
     - +0.364
     - +0.365
   * - transport
     - +0.117
     - +0.117
     - +0.117
     - +0.401
     - +0.401
     - +0.401

From ``scripts/worst_paths.py`` on the timing tables of s07 (release 1.0,
r21), s12 (release 1.1, r26) and s15 (release 1.1.1, r32), the worst 2,000
paths of each kind. In the scan shift mode the worst setup or recovery path
is +4.504 ns in s15 (+4.221 ns in s12).

Clean build
-----------

s16: a fresh clone of commit 3168605, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` on eight threads in 3,131 s
(52.2 minutes), exit 0. Both layouts came out equal to the work build's (ECO
DEF md5 ``eeb8737f``, release DEF that of r21), and both configurations
passed with the release bars::

    SIGNOFF PASS tanzanite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tanzanite_hits: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the folder that holds the locked limits, so the lock
check had nothing to compare there; ``signoff run --only lock`` in the work
checkout, at the same commit, passed for both configurations. Every project
script of ``make signoff`` passed on both layouts. Continuous integration's
``make check`` on a clean clone of the same commit, under an empty home
folder, passed in 18.0 minutes on eight threads, after two fixes that its
first runs showed: the ECO's checks did not build the reference, and the
model's byte-code caches made the second pass copy and lay out the change
again.

Open and not checked
--------------------

- The spread at the slow corner, 0.177 ns, is wider than the release's
  0.156 ns (``clock_skew``); the fast corner's 0.112 ns is within 0.114 ns.
- The stage's balance works from its own derated timing, which reads slot
  ranges of a few picoseconds; the slot 1 registers end up to 0.019 ns after
  their release siblings.
- Runs r27 to r29 and r31 were scratch variants of the stage and are not in
  the repository; their figures come from their logs and databases.
- The repair's area price was not varied, and the kit's extra DRC rules were
  not run, as at release 1.0.
