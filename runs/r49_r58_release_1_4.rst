Release 1.4: area recovery (runs r49 to r58)
============================================

Release 1.4 takes release 1.3's block back below the 62% starting
utilization at which the outline was frozen, with release 1.3's function,
ports, clock, latency, interval, pins, outline, memory places, power grid,
scan and memory clock branches. The area came out of registers and hold
multiplexers that served no function or repeated another register. They were
found by counting every database by cell kind and unit before any change.
Run r58 was the release candidate, and sign-off run s28 judged it. Its
workload power was taken down in runs r60 and r61 by sizing the clock tree
(``runs/r60_r61_clock_power.rst``), and run r61 is the release layout.

Measurement (run r48)
---------------------

``make area-by-kind`` counts the standard cells of one database by kind and
unit, with totals equal to the outline check's cell area. A hold multiplexer
is the cell on a register's data input that takes the register's own output.
The synthesis column reads the netlist before scan insertion, so its
registers are plain flip-flops. Release 1.3's databases, in um2:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - after the tree
     - routed
   * - flip-flops (scan flip-flops after synthesis)
     - 1,048,594
     - 1,359,176
     - 1,360,504
     - 1,360,361
   * - clock gates
     - 4,997
     - 4,997
     - 4,997
     - 4,997
   * - hold multiplexers
     - 98,399
     - 98,341
     - 97,872
     - 97,872
   * - other combinational logic, repair's remapped logic
     - 719,188
     - 718,207
     - 709,802
     - 709,565
   * - synthesis buffers
     - 40,477
     - 30,879
     - 0
     - 0
   * - tie cells at register resets
     - 7
     - 148,824
     - 21,192
     - 21,192
   * - tie cells at memory pins and elsewhere
     - 123
     - 10,451
     - 10,320
     - 10,320
   * - port buffers
     - 0
     - 0
     - 1,568
     - 1,493
   * - repair buffers
     - 0
     - 7,996
     - 113,543
     - 116,659
   * - hold cells
     - 0
     - 0
     - 21,651
     - 27,652
   * - tree buffers and delay cells
     - 0
     - 0
     - 51,054
     - 51,631
   * - antenna diodes
     - 0
     - 0
     - 0
     - 22
   * - total
     - 1,911,786
     - 2,378,871
     - 2,392,504
     - 2,401,763

The floorplan holds 2,378,871 um2 of cells (63.09% with the memories'
931,805 um2), so 57,071 um2 had to go to reach 62.0%. The sources at the
floorplan, largest first:

.. list-table::
   :header-rows: 1

   * - source
     - um2
     - note
   * - tie cells at register resets, one for each register without a reset
     - 148,824
     - placement merges 17,586 of them, so 127,632 um2 exist only at the
       floorplan
   * - the compressor accumulators' set-bit gates
     - 40,762
     - function, counted by the hold rule
   * - synthesis buffers
     - 30,879
     - timing-driven placement removes them all
   * - write masks of the weight banks and tile stores (384 registers, their
       OR gates and tie cells)
     - 30,656
     - constant ones, no function
   * - hold multiplexers whose gate enable is their load select (``next_word``
       11,520, wrapper write data 10,714, wrapper address 1,557, requantize
       write words 2,462)
     - 26,253
     - at most, since some of these cells also select data
   * - the activation banks' mask registers that repeat a half-word enable
       (248 of 256)
     - 20,720
     - duplicates
   * - other hold multiplexers (input unit 5,146, framer 4,525, compressor
       2,214, sequencer 1,898, configuration 1,579, array 452, gather 379)
     - 16,259
     - enable and select differ, or agree only under an invariant
   * - tie cells at memory pins
     - 10,306
     - 142 for each memory
   * - other repeated registers (requantize unit copies, sequencer read
       addresses, first-tap marker copies)
     - 5,852
     - fan-out copies kept for timing

Only the RTL sources were taken. The tie cells and synthesis buffers that
placement removes were left as they are, because the outline was frozen on
the same count (release 1.0's floorplan held them too), and a start measured
without them would no longer compare with releases 1.0 to 1.3.

Release 1.1.1 against release 1.2
---------------------------------

Release 1.1.1 (run r32) was an engineering change on release 1.0's layout,
and it was built again from its commit (DEF md5 eeb8737f, as recorded). Its
synthesis stands as the change's gate-level reference (1,863,893 um2), its
floorplan as release 1.0's with the patch's 506 cells (2,333,384 um2,
62.22%), and it ends at 2,357,971 um2 routed. Release 1.2 (run r38, built
again from 7850a1b, DEF md5 577ac86f) ends at 2,406,889 um2, 48,918 um2 more:

.. list-table::
   :header-rows: 1

   * - kind, routed
     - um2
     - cells
   * - hold multiplexers
     - +22,050
     - +2,371
   * - hold cells
     - +13,218
     - +1,062
   * - registers
     - +6,320
     - +96
   * - repair buffers
     - +5,612
     - +848
   * - clock gates
     - +4,102
     - +133
   * - the rest
     - -2,384
     -

Of the new hold multiplexers 18,861 um2 sit in the memory wrappers (write
data 10,705, constant masks 3,484, activation masks 3,239, address 1,433),
whose registers release 1.1.1 reloaded at every access without a hold. At the
floorplan release 1.2 added 31,230 um2 and release 1.3 another 14,258 um2,
mostly logic that synthesis at 5.88 ns built larger.

RTL changes
-----------

Each change was synthesized on its own. Figures are at synthesis, with the
memories in the total.

.. list-table::
   :header-rows: 1

   * - change
     - registers
     - cells
     - um2
   * - release 1.3
     - 21,399
     - 113,410
     - 2,842,959
   * - write masks of the weight banks and tile stores tied high
     - 21,015
     - 112,168
     - -28,653
   * - two half-word enables registered once in each activation bank
     - 20,767
     - 112,082
     - -12,319
   * - no hold multiplexer behind a gate whose enable is the load select
       (wrapper address, write data and half-word enables, ``next_word``,
       requantize write words)
     - 20,767
     - 108,013
     - -36,047

A fourth change merged eight registers that equal another from reset (two
requantize write flags, a tile-store index, five sequencer load bits). Its
flip-flops were worth 390 um2, but its synthesis came out 6,929 um2 larger in
the array's unchanged logic, so it was left out of the release. The
measurement's other repeated registers are fan-out copies that the timing
needs. Five groups whose enable is their load select keep their multiplexer,
since their gate checks compare with free-clocked copies (input payload 77
bits, compressor word stage 20, flush pick 41, tile write 73, gather bin
counts 48); the input buffer's second entry keeps its multiplexer because
enable and select agree only under an invariant.

The changed groups were compared with release 1.3's RTL register by register
and cycle by cycle (``make check-release-registers``): every locked case, the
four project cases and the new case ``reset_access``, which resets four times
in mid-event and writes a weight bank or a tile store with the first beat
that ``in_ready`` takes after each reset. All 17 runs match, and copies with
one column pair's next words a cycle late or an activation bank's upper mask
half taken from the lower enable stop all 17. The gate checks of the changed
groups compare with the values presented at their last load, and each has a
copy with its gate a cycle late and one with its gate held open: all 23
faults are caught, and on release 1.3's RTL the four open faults are not,
because the multiplexers hid them. The locked bench passes 12 of 12 with
100% of lines and branches, the side-by-side check against release 1.1.1
passes all 17 runs and fails on its faults, and the netlist is proved equal
to the RTL.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - floorplan um2
     - overflow
     - spread slow (ns)
     - advance (ns)
     - result
   * - r49
     - RTL changes, chains stitched after global placement
     - 2,292,498 (61.44%)
     - 1 track
     - not measured
     - not measured
     - the first flop of every chain missed hold by up to 0.034 ns
   * - r50
     - buffer at each scan input
     - 2,292,498
     - 1 track
     - 0.238
     - 0.701
     - sign-off run s25 passed (97.59 mW), spread and advance missed
   * - r51
     - tree of buffers alone
     - 2,292,498
     - 1 track
     - 0.191
     - 0.717
     - missed
   * - r52
     - buffers alone, bound 0.08 ns
     - 2,292,498
     - 1 track
     - 0.178
     - 0.705
     - missed
   * - r53
     - branch buffers beside the tapped driver, bound 0.08 ns
     - 2,292,498
     - 1 track
     - 0.143
     - 0.797
     - ``u_weight_bank2`` advanced too far
   * - r54
     - the same with a lead of 0.45 ns
     - 2,292,498
     - none
     - 0.151
     - 0.669
     - sign-off run s26 passed, but 104.43 mW, and the hand-off views read
       seven east outputs up to 8.5 ps early
   * - r55
     - r54 at a bound of 0.12 ns
     - 2,292,498
     - none
     - 0.209
     - 0.719
     - views 4.6 ps early
   * - r56
     - r55 with buffers alone
     - 2,292,498
     - none
     - 0.238
     - 0.707
     - missed
   * - r57
     - r56 with a 0.60 ns advance bound in the branch design
     - 2,292,498
     - none
     - 0.238
     - 0.707
     - views 7.7 ps early; not kept
   * - r58
     - r54 with a buffer back at each port's pin
     - 2,292,498
     - none
     - 0.125
     - 0.592
     - release layout
   * - r59
     - r58 at a bound of 0.12 ns
     - 2,292,498
     - 1 track
     - 0.206
     - within 0.7
     - tree of 44,638 um2 (72,638 in r58); power not measured

Scan stitch (runs r49 and r50). The chains had been stitched on a rough
placement of their own, which placement then changed. In run r48, 9 of the 22
nets on the overflowed edge at the west mouth of the channel between
``u_act_bank2`` and ``u_act_bank3`` were scan data and scan enable links,
buffered at the mouth, to registers up to 800 um inside the channel. Stitched
after global placement, release 1.3's own netlist routed globally with no
overflow, 12,221 tracks over in the first routes against 21,106, and 1.5%
less wire. Since placement buffers the ports before the chains exist, the
scan inputs then had no buffer, hold repair does not work on a port's own
net, and in run r49 the first flop of each chain missed hold at the fast
corner by up to 0.034 ns. The stitch now places a buffer at each scan input.

Clock tree (runs r50 to r58). With release 1.3's settings the tree builder
took inverters as well as buffers for this netlist. The mean insertion fell
to 1.626 ns, but the spread rose to 0.238 ns and ``u_weight_bank2`` advanced
0.701 ns. With buffers alone the builder left 182 ps of skew (run r51), and
with a bound of 0.08 ns the memory branches still added about 0.08 ns to it
(run r52). The clock-insertion record (``runs/r38_r48_clock_insertion.rst``)
had found why: each branch buffer stood at the memory's clock pin, so the
tree's net that it tapped ran about 1,000 um further and its other loads came
late. The buffer, now an ``sg13g2_buf_16``, stands beside the tapped net's
driver and drives the wire to the memory on its own net. At the tree, with
buffers alone and a bound of 0.12 ns, the spread fell from 0.258 to
0.216 ns, and with the builder's own choice of cells and a bound of 0.08 ns
it was 0.091 ns (0.084 ns with the lead of 0.45 ns). Routed, the long branch wires came out faster than priced and added
0.02 to 0.26 ns to every lead (run r53, ``u_weight_bank2`` 0.842 ns from a
level-3 tap), so the branches now aim at 0.45 ns after derates, and no lead
was lost in routing. Run r54 then had a spread of 0.151 ns, but its tree of
13 levels with pairs of inverters at the leaves drew 26.94 mW (20.36 mW in
run r50), and sign-off measured 104.43 mW on the workload (run s26). At a
bound of 0.12 ns the same branches gave 0.209 ns and an advance of 0.719 ns
(run r55), and with buffers alone 0.238 ns and 0.707 ns (runs r56 and r57;
a bound on the advance in the branch design did not hold after routing).

Port buffers (runs r54 to r58). The hand-off views of runs r54, r55 and r57
read up to seven east outputs 4.6 to 8.5 ps earlier than flat timing, where
``make check-views`` allows 2 ps of rounding. No output of those layouts had
its port buffer: timing-driven placement rebuilt the paths to the ports after
placing the buffers, and with the chains no longer stitched before it, the
last cell of each output path stood 250 to 450 um inside the die (release
1.3 had every port buffer at its pin). The stitch now puts a buffer back at
each signal port's pin and marks the port's net as not to be touched. On run
r54's settings this gave run r58: the tree builder kept to buffers alone
(99 ps of skew after the tree), the spread is 0.125 ns at the slow corner and
0.080 ns at the fast corner, the memory clocks lead their output registers
by 0.494 to 0.568 ns after derates and advance 0.507 to 0.592 ns slow and
0.211 to 0.249 ns fast, and the views are within 0 to 1.8 ps of flat timing
on the safe side.

Clock insertion. The growth from 1.619 ns after the tree in run r38 to
1.962 ns in run r39 came from the tree builder's cell family. At 6.45 ns it
built 14 levels of inverters and buffers, and at 5.88 ns it kept to buffers
alone on release 1.3's netlist (10 levels, 0.310 ns more cell delay, 0.253 ns
of it above the clock gates). The inverter trees of release 1.4's netlist
were faster (1.626 ns in run r50) but broke the spread, the advance or the
power. Run r58's tree of buffers alone has 11 levels and a mean insertion of
1.889 ns after the tree and 1.914 ns routed, against 1.931 and 1.935 ns in
run r48. The reduction is 0.021 ns routed; the cell family that made the
growth stays, since the inverter trees failed the targets above.

Global-route overflow. Runs r49 to r53 each had one track over the adjusted
capacity on one edge, with free tracks there, each in a new place: below the
south-east corner of ``u_act_bank1`` (r50, r53), at the pin edge of
``u_weight_bank2`` (r51) and below ``u_act_bank1`` (r52). In run r50 the nets
on the edge were ``u_act_bank1``'s output and transport nets and their repair
buffers on their way to the activation read gates between ``u_act_bank1``
and ``u_act_bank2``. Runs r54 to r58 have no edge over after global routing,
and detailed routing ends with 0 violations.

Hold cells by what they feed (routed):

.. list-table::
   :header-rows: 1

   * - cause
     - r48
     - r58
   * - memory inputs
     - 1,777
     - 766
   * - scan data inputs
     - 1,065
     - 1,666
   * - function data inputs
     - 5
     - 35
   * - a buffer ahead of a register
     - 19
     - 19
   * - total
     - 2,866
     - 2,486

The memory inputs need fewer hold cells because the memory clocks now lead
by less at the fast corner. The scan links, now between neighbours, need
more.

Area after the change
---------------------

.. list-table::
   :header-rows: 1

   * - kind, um2
     - r48 floorplan
     - r58 floorplan
     - r48 routed
     - r58 routed
   * - flip-flops
     - 1,359,176
     - 1,319,033
     - 1,360,361
     - 1,319,686
   * - hold multiplexers
     - 98,341
     - 65,264
     - 97,872
     - 65,233
   * - other combinational logic
     - 718,207
     - 712,301
     - 709,565
     - 704,352
   * - synthesis buffers
     - 30,879
     - 26,077
     - 0
     - 0
   * - tie cells
     - 159,275
     - 157,475
     - 31,512
     - 33,450
   * - port, repair and hold cells
     - 7,996
     - 7,352
     - 145,803
     - 125,226
   * - clock gates, tree and delay cells
     - 4,997
     - 4,997
     - 56,628
     - 77,635
   * - antenna diodes
     - 0
     - 0
     - 22
     - 0
   * - total
     - 2,378,871
     - 2,292,498
     - 2,401,763
     - 2,325,582

By unit at the floorplan, each weight bank and tile-store wrapper went from
22,395 to 22,598 um2 to 16,286 to 16,319 um2, each activation bank wrapper
from 22,564 to 22,731 um2 to 16,096 um2, the array from 1,383,504 to
1,363,961 um2 and the requantize unit from 116,773 to 113,768 um2. The other
units moved by less than 0.3%.

The start of placement is 61.44% (2,292,498 um2 of cells), 29,302 um2 under
the limit and 12,502 um2 under the aim. Sign-off's standard-cell area is
2,325,582 um2 against the ceiling of 2,345,000 um2. The tree of run r58 takes
72,638 um2 against release 1.3's 51,631 um2.

Sign-off
--------

Run s28 is a whole sign-off run with ``--record`` on run r58: ``SIGNOFF
PASS``, 29 passed. Runs s25 and s26 judged the candidates r50 and r54 the
same way and passed too. The clean-clone run with the release bars was not
made (see below).

.. code-block:: text

    PASS  slack        42 of 42 items passed, 664 s
    PASS  power        3 of 3 items passed, 1416 s
    figures: ... cell_area_um2=2.3256e+06 ... power_mw=104.75 period_ns=5.88
             setup_slack_ns=0.37053 hold_slack_ns=0.081948 ...
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold at every corner, function mode, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, s23
     - r58, s28
   * - setup, slow / typical / fast
     - +0.272 / +1.216 / +1.764
     - +0.371 / +1.293 / +1.808
   * - hold, slow / typical / fast
     - +0.255 / +0.160 / +0.064
     - +0.254 / +0.151 / +0.082
   * - scan shift setup, slow
     - +5.987
     - +4.681

Worst setup by class at the slow corner and worst hold at the fast corner
(``scripts/worst_paths.py`` on the sign-off timing):

.. list-table::
   :header-rows: 1

   * - class
     - s23
     - s28
   * - west input
     - +0.272
     - +0.371
   * - memory read
     - +0.441
     - +0.402
   * - accumulate loop
     - +0.487
     - +0.426
   * - framer rank registers
     - +0.281
     - +0.417
   * - hold, scan shift
     - +0.064
     - +0.082
   * - hold, memory write
     - not listed
     - +0.084

Power on the workload at the typical corner, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - s23 (r48)
     - s25 (r50)
     - s26 (r54)
     - s28 (r58)
   * - sequential
     - 57.95
     - 57.82
     - 58.19
     - 58.11
   * - clock network
     - 22.19
     - 20.36
     - 26.94
     - 27.38
   * - combinational
     - 13.89
     - 13.66
     - 13.55
     - 13.51
   * - macros
     - 5.75
     - 5.75
     - 5.75
     - 5.75
   * - total
     - 99.78
     - 97.59
     - 104.43
     - 104.75

The registers and multiplexers that went saved little power, because they
were behind gates and loaded rarely. The clock network decides the total.
The tree of buffers alone at a bound of 0.08 ns holds the spread and draws
5.2 mW more than release 1.3's, and the tree that drew least (run r50) missed
the spread and the advance. The workload power stayed open in
``signoff/pending`` until runs r60 and r61 (``runs/r60_r61_clock_power.rst``)
sized the tree down. Run r59, r58's flow at a bound of 0.12 ns, built a tree
of inverters and buffers of 44,638 um2 with every memory clock within its
limits, but spread the registers by 0.206 ns and left one track of
global-route overflow; its power was not measured.

The register comparison, gate faults, side-by-side check, bench (12 of 12),
coverage (100% of lines and branches) and mutants (28 of 30, 19 of 20 in
control, the three known survivors at ``tz_sequencer.v`` lines 403 and 195
and ``tz_compressor.v`` line 382) passed in run s28 and in a clean clone of
e3fe748 under ``.ci/run`` (``checks: 31 passed, 0 failed``, 22.3 minutes
beside run s28).

Not run or not met
------------------

- Run r58's workload power is 104.75 mW against release 1.3's 99.78 mW, so
  it was not released; run r61 took its place. A clean clone of e3fe748
  rebuilt r58's layout (DEF md5 22624a3f) in 729 s.
- The fourth RTL change (eight repeated registers) was not taken, and the
  five groups named above keep their multiplexers.
- Runs r51 to r53 and r55 to r57 were flow variants in a separate checkout;
  their settings are described here and not committed.
- The kit's extra DRC rules were not run, as in every release.
- The register comparison and the gate faults run on the RTL only.
