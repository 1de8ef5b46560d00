Release 1.2: clock gating for power (runs r33 to r38, s17 to s19)
==================================================================

Release 1.2 is a new layout of the merged sources, with the function of
release 1.1.1 and clock gates on every register group that holds in most
cycles (Tanzanite-RTP specification, section Clocks and clock gating). Run r38
passed the whole sign-off run s19 at 88.9 mW, against 149.9 mW for release
1.1.1 (run s15) and the goal of 127 mW. The measurement that ranked the work
is in ``s15_power_by_group.rst``.

Runs
----

r33 (commit e7b4bf7, the merged sources without gating) is the same flow as
release 1.0 on the RTL with the hit count. Sign-off run s17 gave 149.09 mW,
setup +0.023 ns (the read of ``u_act_bank3`` into its output register) and
hold +0.032 ns, and failed only the power goal and the record.

r34 (commit de58e4e) is the first layout with the gates. Sign-off run s18 gave
88.70 mW, setup +0.496 ns and hold +0.078 ns, and failed the electrical check
on 7 pins (worst 1.248 ns against 1.0 ns at the slow corner, the output nets of
``u_tile_store0.address_reg[2]`` and ``u_tile_store1.output_reg[35]``, which
hold buffers had split after the ECO stage's electrical repair). The clock
arrivals spread 0.413 ns at the slow corner, and the memory clock check failed:
``u_weight_bank1`` and ``u_weight_bank3`` were clocked 0.663 and 0.576 ns
before the free tree, against at most 0.4 ns, because their nearest free leaf
buffers hung on nets high in the tree.

r35 hangs each memory clock on the nearby free leaf whose input arrives
nearest 0.2 ns before the free registers' mean, and repairs slews once more
after hold repair. Memory clocks then lead the free tree by 0.136 to 0.232 ns
at the slow corner (as in r38, which keeps this tree) and the register spread
was 0.215 ns, but 6 pins were still over the
slew limit (1.653 ns behind ``rebuffer28620``, routed after the last repair).

r36 moved each gate whose branch lay more than 60 ps from the registers' mean
to a free net nearby at the tree step. Two access gates moved, and the ECO
stage's first detailed route then left 280 violations over ``u_tile_store1``,
after which its extraction stopped (RCX-0577). The move was dropped.

r37 repaired slews once more on the extracted wires of the second ECO route,
and sign-off still found 17 pins over (1.381 ns at a hold buffer on
``u_tile_store0.address_reg[4]``), since the last route had moved those nets.

r38 (commit 7dc64c9) repeats that repair on each route's extracted wires until
the worst slew keeps half of the 20% margin. The second round left 9% and no
further net to repair, and sign-off run s19 found no pin over (worst 0.888 ns).
Its DEF has md5 577ac86f.

::

    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  goals: power_mw: 88.894 (at most 127)
    figures: ... cell_area_um2=2.4069e+06 wire_length_um=7.0776e+06 power_mw=88.894
             period_ns=6.45 setup_slack_ns=0.31829 hold_slack_ns=0.063399
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clean build
-----------

Run s21 cloned commit 76c45a7 into the folder beside the project, where the
sign-off command finds the locked limits, and ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads with an empty build folder. It
ended with exit 0 in 26.3 minutes: ``SIGNOFF PASS`` with 30 items passed, the
lock and the record among them, and every project script of ``make signoff``
passed, the power sums included. Its DEF equals that of run r38 (md5
577ac86f), and every sign-off figure equals run s19's. Run s20, a clone of
commit 0022226, had passed the same sign-off in 28.6 minutes and stopped at
the power sums, which read the sign-off report from the wrong folder (fixed in
76c45a7).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tanzanite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    Elapsed (wall clock) time (h:mm:ss or m:ss): 26:15.39
    Exit status: 0

A clean clone of commit 43b2e99 ran ``.ci/run`` with an empty home folder on
four threads, beside run s20, and passed ``make check`` in 18.0 minutes.

Power by group
--------------

From sign-off's instance tables of runs s15 (release 1.1.1, layout r32) and s19
(release 1.2, layout r38), at the typical corner on the locked workload,
summed by ``make power-groups``.

.. list-table::
   :header-rows: 1

   * - group
     - s15 (mW)
     - s19 (mW)
   * - sequential
     - 101.06
     - 52.85
   * - clock network
     - 30.70
     - 18.15
   * - combinational
     - 12.47
     - 12.65
   * - macros
     - 5.68
     - 5.24
   * - total
     - 149.90
     - 88.89

Power by unit
-------------

Sequential, clock and macro power of each unit, with the clock network and the
synthesized logic, which the flat netlist names by number, as classes of their
own.

.. list-table::
   :header-rows: 1

   * - unit or class
     - s15 (mW)
     - s19 (mW)
   * - ``u_array``
     - 57.80
     - 37.25
   * - clock network
     - 30.60
     - 17.55
   * - synthesized logic, by number
     - 9.31
     - 9.91
   * - ``u_requant``
     - 8.54
     - 5.18
   * - weight banks, with their macros
     - 10.95
     - 5.99
   * - activation banks, with their macros
     - 8.78
     - 2.56
   * - tile-store wrappers, with their macros
     - 3.70
     - 0.39
   * - ``u_gather``
     - 3.89
     - 1.55
   * - ``u_tile_store``
     - 2.99
     - 0.14
   * - ``u_sequencer``
     - 2.97
     - 2.46
   * - repair and port buffers
     - 3.16
     - 2.73
   * - ``u_input``
     - 2.26
     - 0.73
   * - ``u_framer``
     - 2.26
     - 1.65
   * - ``u_compressor``
     - 1.84
     - 0.70
   * - ``u_config``
     - 0.84
     - 0.06

Savings by change
-----------------

Each change's saving is the power of its flip-flops in s15 less that in s19,
summed over the register groups of the tables that ``make power-groups``
writes. The clock network's saving follows the registers that the gates stop,
and is given once.

.. list-table::
   :header-rows: 1

   * - change
     - flip-flops
     - s15 (mW)
     - s19 (mW)
     - saved (mW)
   * - drain chain, a gate for each row and four columns
     - 3,168
     - 21.99
     - 8.27
     - 13.72
   * - memory wrappers' address, data, mask, output and transport registers
     - 2,640
     - 17.51
     - 3.12
     - 14.39
   * - column feeders ``next_word`` and ``current_word``
     - 1,408
     - 9.14
     - 2.59
     - 6.55
   * - requantize lanes, settings and write words (all of ``u_requant``)
     - 1,259
     - 8.54
     - 5.14
     - 3.40
   * - tile-store occupancy vectors
     - 512
     - 2.90
     - 0.05
     - 2.85
   * - gather taps and bin counts (all of ``u_gather``)
     - 586
     - 3.89
     - 1.50
     - 2.39
   * - weight staging and row skew, with the first-tap marker bits
     - 786
     - 6.56
     - 5.81
     - 0.75
   * - input, configuration, compressor, sequencer, framer and the other
       control registers, with the new enable flip-flops
     - 5,532 and 5,694
     - 10.64
     - 7.05
     - 3.59
   * - operand and accumulator registers (column gates of release 1.0)
     - 5,412
     - 19.89
     - 19.79
     - 0.10
   * - clock network: buffers and inverters, and the clock gates
     - 3,656 and 29; 4,096 and 162
     - 30.70
     - 18.15
     - 12.55

The flip-flops together draw 101.06 mW in s15 and 52.85 mW in s19. The macros
draw 0.44 mW less, since their address, data and mask pins now change only
with an access, and the combinational power is unchanged (12.47 and
12.65 mW). The 61.0 mW saved in all are 48.2 mW of flip-flops, 12.6 mW of
clock network and 0.4 mW of macros, less 0.2 mW of logic.

Timing by class
---------------

Worst of the 200 worst paths in the function mode, by class
(``scripts/worst_paths.py``), release 1.1.1 (s15) and release 1.2 (s19).

.. list-table::
   :header-rows: 1

   * - check
     - class
     - s15 (ns)
     - s19 (ns)
   * - setup, slow
     - memory read
     - +0.375
     - +0.384
   * - setup, slow
     - accumulate loop
     - +0.548
     - +0.475
   * - setup, slow
     - other (worst)
     - +0.171 (framer send order)
     - +0.318 (``in_data[17]`` to ``u_input.last_row[3]``)
   * - setup, fast
     - other (worst)
     - +2.214
     - +2.124
   * - hold, fast
     - scan
     - +0.076
     - +0.081
   * - hold, fast
     - memory write
     - +0.083
     - +0.063
   * - hold, fast
     - other
     - +0.086
     - +0.105
   * - hold, slow
     - memory write
     - +0.218
     - +0.258
   * - hold, slow
     - scan
     - +0.303
     - +0.299

In scan shift the worst setup path is recovery, +5.544 ns. The loops report
(``loops.rst``) gives +0.484 ns for the worst of the 132 cells, with no
exception.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (no derates)
     - release 1.1.1 (r32, s15)
     - release 1.2 (r38, s19)
   * - clock network power
     - 30.70 mW
     - 18.15 mW
   * - clock buffers and inverters
     - 3,656
     - 4,096
   * - clock gates
     - 29
     - 162
   * - registers behind a gate
     - 9,444
     - 20,524
   * - mean register arrival, slow and fast
     - 1.569 ns, 0.691 ns
     - 1.591 ns, 0.718 ns
   * - latest register arrival, slow and fast
     - 1.650 ns, 0.748 ns
     - 1.703 ns, 0.803 ns
   * - register arrival spread, slow and fast
     - 0.177 ns, 0.112 ns
     - 0.215 ns, 0.136 ns
   * - memory clock advance, slow and fast
     - 0.195 to 0.296 ns, 0.077 to 0.136 ns (release 1.0)
     - 0.136 to 0.232 ns, 0.050 to 0.099 ns
   * - clock pin transition at the typical corner
     - 133 ps
     - 133 ps

The tree is built anew with the gated leaves. Each gate is placed by the
placer with its registers, and the tree builder sizes its cells to their loads
and balances the gated branches against the free tree. The spread at the slow
corner is set by the eight address registers behind each memory wrapper's
access gate, which the gate drives directly (1.488 ns), and the output
registers of ``u_weight_bank0`` (1.703 ns). Without the access gates it
would be 0.182 ns. It stays open under ``clock_skew`` with the attempts of
runs r34 to r36.

Global route
------------

The last global-route pass left 32 tracks over the adjusted capacity on 24
gcell edges in runs r35 to r38 (91 on 84 in r34), at the west mouth of the
channel between ``u_act_bank2`` and ``u_act_bank3``, the place of release
1.0's last 3 tracks. Detailed routing ends with 0 violations. It stays open
under ``global_route_overflow``.

Not checked
-----------

The figures of runs r35 to r37 come from the project's own checks and
``signoff run --only slack,electrical``, not from whole sign-off runs. The
register count behind a gate in release 1.1.1 is summed from its groups in
the specification, not counted on its layout. The kit's extra DRC rules were
not run.
