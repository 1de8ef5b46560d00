Release 1.4: clock tree power (runs r60 and r61)
================================================

Run r58's layout met every release 1.4 target but the workload power: sign-off
run s28 measured 104.75 mW against release 1.3's 99.78 mW, with the clock
network at 27.38 mW against 22.19 mW. Runs r60 and r61 keep r58's netlist,
floorplan, placement and tree builder settings, and change only what happens
to the tree once it is built. Run r61 is the release layout, and sign-off run
s29 judged it.

Cause
-----

Sign-off's instance table of run s28 puts the clock network's 27.38 mW on
the tree's cells and the nets they drive. The tree builder had met the skew
bound of 0.08 ns with large cells: 248 ``sg13g2_buf_16`` and 518
``sg13g2_buf_8`` above the leaves (8.6 mW), and 975 ``sg13g2_buf_8`` and
871 ``sg13g2_buf_4`` among the 2,908 leaves, most of which drive eight
registers (16.7 mW, 7.4 mW of it inside the cells). Release 1.3's tree
(run r48) had 1,982 ``sg13g2_buf_2`` leaves. The trees built with a bound
of 0.12 ns drew less but spread the registers by 0.191 to 0.238 ns.

Change
------

After the tree is built (``flow/cts.tcl``, ``recover_clock_power`` in
``flow/clock_leaves.tcl``), each tree cell is sized one step down, leaves
first and the largest first, where the registers below its parent net stay
within a window and the cell's loads within their slew limit: 0.19 ns at the
leaves and 0.28 ns above, at the slow corner. Nothing outside the parent net
moves, so each trial reads only the registers below it. The window starts at
the earliest register and spans 0.125 ns, with the placement's wire
estimate. The memories' branches are designed after this, on the tree that
stays.

In the ECO stage (``flow/eco.tcl``), after the trims, the same sizing runs on
the extracted wires within 0.135 ns below the latest register, where a
register below the window may move later but not earlier. A driver whose
registers are still below the window then gets an ``sg13g2_buf_1`` ahead of
its clock input (``delay_early_registers``), which stands if it moves the
earliest of them later and keeps the latest within the window. A driver that
also clocks a memory's branch is left alone, since that memory's lead would
shrink. The ECO stage times with the constraints' late derate of 1.05, so
the window of 0.135 ns is 0.129 ns without it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree (um2)
     - clock estimate (mW)
     - spread slow / fast (ns)
     - note
   * - r58
     - release candidate before the change (b9ccd49)
     - 72,638
     - 27.91
     - 0.125 / 0.080
     - sign-off s28: clock network 27.38 mW, 104.75 mW in all
   * - r60
     - sizing after the tree alone
     - not measured
     - 23.62
     - 0.183 / 0.089
     - spread missed; not kept
   * - r61
     - sizing after the tree, and sizing and delays in the ECO stage
       (5b9dd89)
     - 45,846
     - 22.31
     - 0.146 / 0.081
     - release layout, DEF md5 36db5592; sign-off s29: clock network
       21.79 mW, 98.71 mW in all

The clock estimate is ``scripts/power_estimate.tcl`` on each routed layout
with its own extraction and the workload activity of the RTL. It read r58's
clock network 0.53 mW above sign-off and r61's 0.52 mW above.

In run r60 the tree step sized 2,888 cells a step down in three passes
(1,001, 1,909 and 2,461 held by the slew limit; 744, 1,005 and 1,105 by the
window). The same sizing, tried by hand on r58's database after the tree,
took the tree from 71,928 to 50,471 um2 and the clock estimate there from
30.58 to 26.08 mW. Routed, r60's spread was 0.183 ns. Register by register, routing moved the arrivals by
+0.004 ns on average and by 0.038 ns in standard deviation from the tree
step's estimate, by gated group rather than at random: the groups of 64 or
128 registers beside the memories (output, write-data and transport
registers, the columns' ``next_word``) came 0.08 to 0.14 ns later than
placed, and the array columns' 492-register groups 0.03 to 0.056 ns earlier.
Their clock nets go round the memories. The ECO stage's trims, which size
only the leaves and branches at either end, took the spread from 0.287 ns
before the stage to 0.183 ns. Routed, only 54 drivers had registers more than
0.13 ns below the latest, which a buffer ahead of each could take up.

Run r61 is r60 with the ECO stage's sizing and delays. The first round sized
908 cells down in two passes and added 9 delay buffers, the second round 10
more cells and no buffer; 2,927 and 712 nets were routed again. The stage
ended at 1.976 to 2.108 ns with the derate, and ``make clock-arrivals`` on
the final layout read 0.146 ns without it. The electrical rounds after the
trims and the final extraction account for the difference, and that leaves
4 ps to the plan's 150 ps.

Run r61, routed (``make clock-arrivals``, ``make area-by-kind``,
``make targets``):

- register spread 0.146 ns slow (1.872 to 2.017 ns), 0.081 ns fast; mean
  insertion 1.967 ns (r58 1.914 ns)
- memory clock leads 0.482 to 0.576 ns after derates; advance 0.514 to
  0.631 ns slow and 0.202 to 0.265 ns fast
- worst clock pin slew at the typical corner 131 ps by the flow's
  extraction, 128 ps by sign-off, against 150 ps
- no global-route overflow; floorplan unchanged at 2,292,498 um2 (61.44%)
- ECO stage: setup +0.391 ns slow and hold +0.070 ns fast before it,
  +0.396 ns and +0.105 ns after it

Area after routing, in um2 (``make area-by-kind`` on the final database):

.. list-table::
   :header-rows: 1

   * - kind
     - r58
     - r61
   * - clock tree (delay buffers included)
     - 72,638 (3,895 cells)
     - 45,846 (3,904 cells, 9 delay buffers)
   * - hold cells
     - 21,987 (2,486 cells)
     - 21,909 (2,492 cells)
   * - repair buffers
     - 101,628
     - 101,120
   * - combinational logic
     - 701,866
     - 700,986
   * - total standard cells
     - 2,325,582
     - 2,298,420

Sign-off
--------

Run s29 is a whole sign-off run with ``--record`` on run r61, on eight
threads in 39.0 minutes: ``SIGNOFF PASS``, 29 passed. Run s30 is a fresh
clone of commit 954089b placed where the lock check runs, with ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads. It rebuilt the same layout (DEF
md5 36db5592), passed the sign-off with the release bars (``SIGNOFF PASS
tanzanite: 30 passed``, lock and record included, the same figures as s29),
and every project script of ``make signoff`` passed; make exited 0 after
63.8 minutes, beside a continuous-integration run of the same commit for its
first 25 minutes.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 544 s
    PASS  power        3 of 3 items passed, 1290 s
    figures: ... cell_area_um2=2.2984e+06 wire_length_um=6.7711e+06 power_mw=98.713
             period_ns=5.88 setup_slack_ns=0.34533 hold_slack_ns=0.075061 ...
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power on the workload at the typical corner, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3, s23 (r48)
     - s28 (r58)
     - s29 (r61)
   * - sequential
     - 57.95
     - 58.11
     - 57.67
   * - clock network
     - 22.19
     - 27.38
     - 21.79
   * - combinational
     - 13.89
     - 13.51
     - 13.51
   * - macros
     - 5.75
     - 5.75
     - 5.75
   * - total
     - 99.78
     - 104.75
     - 98.71

Setup and hold, function mode, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, s23
     - s28 (r58)
     - s29 (r61)
   * - setup, slow / typical / fast
     - +0.272 / +1.216 / +1.764
     - +0.371 / +1.293 / +1.808
     - +0.345 / +1.270 / +1.793
   * - hold, slow / typical / fast
     - +0.255 / +0.160 / +0.064
     - +0.254 / +0.151 / +0.082
     - +0.274 / +0.161 / +0.075
   * - scan shift setup, slow
     - +5.987
     - +4.681
     - +5.218

Worst setup by class at the slow corner and worst hold at the fast corner
(``scripts/worst_paths.py`` on the sign-off timing, 200 paths of each):

.. list-table::
   :header-rows: 1

   * - class
     - s28
     - s29
   * - west input
     - +0.371
     - +0.345
   * - memory read
     - +0.402
     - +0.413
   * - accumulate loop
     - +0.426
     - +0.396
   * - framer rank registers
     - +0.417
     - not among the worst 200
   * - hold, scan shift
     - +0.082
     - +0.075
   * - hold, memory write
     - +0.084
     - +0.079
   * - hold, memory transport
     - +0.100
     - +0.086

Power by unit from sign-off's instance table (``make power-groups``, run
s30, whose figures equal s29's), in mW, the largest units first and the
memory wrappers summed by kind; the framer, gather, input, compressor, tile
stores and configuration, 5.80 mW together, are left out:

.. code-block:: text

    unit                       cells  sequential   clock  combinational  macro   total
    u_array                    12431      40.613   0.302          0.000  0.000  40.915
    clock network               3904       0.000  21.114          0.000  0.000  21.114
    synthesized logic          81956       0.000   0.000         10.839  0.000  10.839
    u_requant                   1449       5.657   0.046          0.000  0.000   5.703
    u_sequencer                  493       2.711   0.006          0.000  0.000   2.717
    repair and port buffers    17355       0.000   0.000          2.664  0.000   2.664
    four weight banks           1776       2.427   0.093          0.000  3.882   6.402
    four activation banks       1535       0.780   0.060          0.000  1.722   2.562
    total                     308386      57.666  21.791         13.508  5.748  98.713

Other sign-off figures of s29: IR drop 0.048% (0.58 mV), clock pin slew
128 ps, port skew 0.101 ns, sign-off's own ``clock_skew_ns`` 0.193 ns
(memory clocks included), 0 DRC markers, LVS clean.

Not run or not met
------------------

- The spread keeps 4 ps to the plan's 150 ps. The ECO stage aims at 0.135 ns
  with the derate, and what follows it in the stage added about 0.015 ns;
  the aim was not tightened, since each run costs a sign-off.
- The sizing reads arrivals and slews at the slow corner only; the fast
  corner's spread (0.081 ns) is measured, not aimed at.
- The estimate that the tree step's sizing uses does not see the memory
  detours that routing takes (run r60); only the ECO stage's pass on the
  extracted wires does.
