Runs r22 to r26: the hit count as an ECO on the release layout
=================================================================

Release 1.1 adds the event's hit count to header bits 55:40 (Tanzanite-RTP
specification, section Hit count). The change was made by the ECO stage of
``eco/hits.mk`` on the routed database of run r21, the release 1.0 layout,
which ``make flow`` rebuilds unchanged. Five ECO layouts were built and signed
off in turn. Each ran the stage from the same release database, so a run
differs from the one before only by the stage's scripts.

Change
------

The patched RTL's synthesis has 82 registers that the release lacks: the
16-bit hit counter and its two beat flags in ``u_input``, and the 16 bits of
the count in each of the four frame slots of ``u_framer``. The D pins of
``u_framer.prefetch_data[55:40]`` changed function. Every other register pin,
memory pin and port of the patched netlist has the function of the release
layout's net on that pin, as the difference script's signatures show.

.. list-table:: Run r26, the layout of release 1.1
   :header-rows: 1
   :widths: 50 50

   * - item
     - count
   * - registers added (scan flip-flops, release names)
     - 82
   * - gates copied from the patched synthesis
     - 424, of which 64 tie cells and 16 multiplexers in front of
       ``prefetch_data[55:40]``
   * - release nets joined as cut points
     - 258
   * - clock drivers added (copies of release leaf paths)
     - 20, one made stronger for the transition
   * - buffers and inverters of the repair
     - 467
   * - cells added in all
     - 993
   * - nets routed again
     - 1,478
   * - release cells moved, removed or resized
     - 0

The added cells lie west of the array's middle, beside ``u_input`` and the
framer's slots, in the free sites of the fill (``r26_layout.png``, added cells
marked). Legalization moved some new registers of the frame slots up to
165 um from their first place, since the framer's area is dense.

The 82 registers are scan flip-flops, each joined to the chain of the nearest
release scan flop just after it, with the scan enable from the nearest
carrier with room. The chains hold 21,301 flip-flops, against 21,219 in the
release. The counter and its flags hang on new leaves of the free-running tree,
and the slot registers on new leaves of their slots' gated branches. No
release leaf takes a load.

Runs
----

r22 (commit 5c8e571) took the difference against the release's synthesized
netlist and repaired at a setup margin of 0.15 ns. It added 605 cells with
+0.129 ns of setup at the stage's extraction. A partial sign-off (s08) failed
on setup and on equivalence::

   fail setup/func/slow_1p08V_125C: -0.12406 ns (at least 0),
        u_input.hit_count[3]$_DFFE_PN0P_/Q to u_input.hit_count[14]$_DFFE_PN0P_/D
   fail registers: 1 of 21303 registers' next states differ from the
        synthesised netlist: u_framer.prefetch_data[43]

Sign-off read the counter's carry chain 0.25 ns slower than the stage's
extraction, since legalization had spread its cells. The multiplexer patch of
bit 43 had taken a select that covered the change only on the random
patterns. Fixes for r23 (0edfc9e): one select for all pins of the field,
chosen by how many pins it covers; release cells locked through the repair,
since the resizer shifted five neighbours by one site; two repair rounds at a
0.3 ns margin. Its partial sign-off (s09) passed slack and failed electrical
on a clock branch driving 9 leaves, where the stage had added a leaf beside 8.

r24 (158935a) copied a leaf's drivers up to the first net with room, and
priced area low against period in the repair. Its whole sign-off (s10) failed
the gate simulation, equivalence and clock transitions::

   fail final/test=short_empty,cases=: ... hit count (bits 55:40) is 8, expected 0
   fail registers: 1 of 21303 registers' next states differ ...: u_framer.prefetch_data[43]
   fail slew/func/typ_1p20V_25C: 159.39 ps (at most 150), u_input.hit_count[12]$_DFFE_PN0P_/CLK

The copied cone of bit 43 joined release nets named as in the release's
synthesis, but the layout's repair had given some of those names to other
functions. The difference is since taken against the release layout's own
netlist (7b8336d). A shared release leaf with new registers on it reached
159 ps at the typical corner, so new registers now hang on leaves of their
own. r25 (d462323) passed the gate simulation and DRC, LVS and the RTL check
in its whole sign-off (s11), but failed clock transitions at 164 ps on a new
leaf whose registers legalization had spread, and left the equivalence of 300
array registers undecided (see below). New clock drivers are since made
stronger within their family while their loads see more than 0.20 ns at the
slow corner (dc8a27f). The project's scan trace then found the new counter
reset through a copy of the reset select, since the depth rule of the cut
points had counted the release's reset buffers as logic. r26 (902f687) counts
no buffer as depth and takes the release's reset tree.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 12 12 12 34

   * - run
     - commit
     - cells added
     - setup, stage
     - hold, stage
     - sign-off
     - first failure
   * - r22
     - 5c8e571
     - 605
     - +0.129
     - +0.094
     - s08, partial
     - setup -0.124 ns, bit 43 differs
   * - r23
     - 0edfc9e
     - 937
     - +0.325
     - +0.094
     - s09, partial
     - clock branch fanout 9
   * - r24
     - 158935a
     - 1,047
     - +0.366
     - +0.094
     - s10
     - bit 43 in gate simulation, clock pin 159 ps
   * - r25
     - d462323
     - 1,207
     - +0.366
     - +0.094
     - s11
     - clock pin 164 ps, 300 registers undecided
   * - r26
     - 902f687
     - 993
     - +0.366
     - +0.094
     - s12
     - see below

Stage figures are the worst of all paths at the stage's extraction, slow
corner for setup and fast for hold, and are limited by release paths.

Sign-off of r26
---------------

The whole sign-off run s12 (commit 902f687, ``signoff run
signoff/tanzanite_hits.toml -j 10 --record``) passed 29 checks and recorded
its figures in ``signoff.csv`` beside the release's::

   PASS  frozen       5 of 5 items passed, 656 s
   PASS  slack        42 of 42 items passed, 367 s
   PASS  clocks       10 of 10 items passed, 601 s
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed, 1502 s
   PASS  lvs          10 of 10 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 1743 s
   ERROR equiv        5 of 6 items passed, 2238 s
           error registers: 300 of 21303 registers' next states are undecided:
           u_array.columns[10].cells[0].u_cell.acc[10], ... and 295 more
   SIGNOFF FAIL tanzanite_hits (not signed off): 29 passed; failed: equiv

The frozen check found no change to the release's ports, pins, pin order,
outline or placement, with 993 cells added, none removed, resized or moved,
and 1,852 nets routed again by its count (the stage counts 1,478 whose pins
changed; the router also moved some neighbours' wires). The 300 undecided
registers lie in 15 array cells whose RTL the patch does not touch. The
patched RTL's synthesis built their products anew: for the accumulator of
column 10, row 0, 23 of its 281 gates have a function that the release's
cone also has, against all of them for the cells that the proof decided. The
ECO layout keeps the release's gates there. Sign-off's equivalence proves
every other register against the patched synthesis, the 82 added and the 16
changed ones included, and its rtl check proves the layout against the
patched RTL, with 2,772 of 66,796 points (the array's products, as in the
release) on random cycles. A run with ten times the patience (``patience =
10``, conflict limits of 50,000) left the same 300 undecided after 102
minutes. The project's
own proof, ``make VARIANT=hits equivalence``, finds the ECO netlist EQUIVALENT
to the patched RTL in under three minutes with the release's synthesis
stages as hints. The item is listed in ``signoff/pending`` as a ``tool:``
row, so the ECO's sign-off is open on it and not signed off.

Timing before and after
-----------------------

Worst path of each class in the function mode, from sign-off's timing tables
(``scripts/worst_paths.py``, the worst 2,000 paths of each kind). Release is
run s07 on the layout of r21; ECO is run s12 on r26.

.. list-table:: Setup (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - slow, release
     - slow, ECO
     - fast, release
     - fast, ECO
   * - memory read
     - +0.375
     - +0.375
     - +4.087
     - +4.087
   * - accumulate loop
     - +0.548
     - +0.548
     - +3.917
     - +3.917
   * - ports
     - +0.563
     - +0.497
     - +2.235
     - +2.214
   * - other (framer, counter)
     - +0.602
     - +0.331
     - +4.002
     - +3.987

.. list-table:: Hold (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - fast, release
     - fast, ECO
     - slow, release
     - slow, ECO
   * - scan
     - +0.076
     - +0.076
     - +0.303
     - +0.303
   * - memory write
     - +0.083
     - +0.083
     - +0.218
     - +0.218
   * - other
     - +0.086
     - +0.086
     - +0.356
     - +0.364
   * - transport
     - +0.117
     - +0.117
     - +0.401
     - +0.401

The worst setup path of the block is now the framer's send order to the new
header bits, ``u_framer.loaded_count[1]`` to ``prefetch_data[51]``, at
+0.331 ns, through the copied slot select and the multiplexer in front of
the register. Every release path keeps its slack within 0.07 ns. In the scan
shift mode the worst setup path is the reset's recovery from ``scan_en`` at
+4.221 ns (+5.479 ns in the release), and hold is +0.076 ns as before.

Clock tree and scan
-------------------

The clock pins' transition at the typical corner is 125.2 ps against 150 ps
(122 ps in the release), and port skew 0.088 ns at the slow corner. The new
leaves change the registers' arrival spread, which the plan bounds and
sign-off does not: 0.410 ns at the slow corner (0.156 ns in the release),
because the counter's new leaves, copied near the counter, come 0.16 ns before
the free tree's earliest release register, and the frame slots' new leaves up
to 0.14 ns after their branches' latest (``make VARIANT=hits clock-arrivals``).
Setup and hold meet it with the margins above; the ``clock_skew`` row gives
both layouts' figures.

Not checked or open
-------------------

- Sign-off's equivalence of 300 unchanged array registers, as above.
- The registers' clock arrival spread, 0.410 ns against the plan's 150 ps.
- Global-route overflow of the stage's first incremental round, 36 tracks on
  27 gcell edges, and 1 track on 1 edge after the second; detailed routing
  ends with 0 violations (``make VARIANT=hits route-overflow``).
- The 64 tie cells of the frame slots' registers without a reset are copied
  one for each pin, as the release's synthesis ties them.
