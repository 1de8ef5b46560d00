Power of release 1.1.1 by unit and register group
==================================================

The release 1.1.1 layout (run r32) draws 149.9 mW at the typical corner on
the locked workload (sign-off run s15). This record sums that figure by unit
and by register group, gives each group's load fraction in the workload, and
prices a clock gate for each group. It also calibrates an estimate of the same
power that runs on a placed or clock-tree layout before routing. It is the
measurement that revision 1.2 starts from, and no RTL or layout was changed
for it.

Method
------

``scripts/power_groups.py`` reads sign-off's instance table
(``power/instances.tsv``, 312,986 instances). Each instance goes to a unit (the
first level of its name, ``u_*``) or, at the top level, to one of the classes
clock network, synthesized logic, repair and port buffers, release 1.1 change
cells, and fill cells. Flip-flops are summed by register group, which is the
register name with its bit and generate indices removed. Clock gates and clock
buffers are summed the same way. The clock network and the registers behind a
clock gate are listed by ``scripts/power_estimate.tcl``, which follows the
clock net from the ``clk`` port through buffers, inverters and gates. Its list
of 3,685 clock cells and 21,313 sequential cells equals the one that sign-off
used, and the four classes reproduce sign-off's figures to 1e-6 mW:

.. list-table::
   :header-rows: 1

   * - class
     - sign-off run s15 (mW)
     - summed here (mW)
   * - sequential
     - 101.056
     - 101.056
   * - clock network
     - 30.700
     - 30.700
   * - combinational
     - 12.468
     - 12.468
   * - macros
     - 5.675
     - 5.675
   * - total
     - 149.900
     - 149.900

The script fails when a line cannot be parsed, when an instance is listed
twice, when a listed clock or sequential cell is missing, or when a total
differs from the sign-off report. ``make check-power-groups-faults`` shows it
failing on three spoiled copies of the table (one instance of at least 1 uW
dropped, a word in place of a number, a line with five fields).

The load fractions come from ``make power-activity``. It builds the locked
testbench with the RTL of the checkout in Verilator and runs
``+test=workload`` (seed 1), with a harness that compares every design signal
at each rising clock edge. The run lasts 22,700 cycles, the length of
sign-off's gate-level run (146,413 ns). For 21,302 of the 21,303 flip-flops
the toggle count equals that of sign-off's activity file exactly. The one
exception, ``u_framer.rank_ring``, toggles 26 times here and 24 times there.

The load fraction of a group is the fraction of cycles at whose edge at least
one of its bits changes. The word load is the same fraction for each RTL
signal of the group (one cell's ``drain``, for example), averaged over the
group. The bit change is the fraction of cycles in which a bit changes,
averaged over the group's bits.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit or class
     - cells
     - sequential (mW)
     - clock (mW)
     - combinational (mW)
     - macro (mW)
     - total (mW)
   * - ``u_array``
     - 12,382
     - 57.74
     - 0.05
     - 0.00
     -
     - 57.80
   * - clock network (top level)
     - 3,656
     -
     - 30.60
     -
     -
     - 30.60
   * - synthesized logic, by number
     - 81,645
     -
     -
     - 9.31
     -
     - 9.31
   * - ``u_requant``
     - 1,438
     - 8.54
     -
     - 0.00
     -
     - 8.54
   * - ``u_gather``
     - 662
     - 3.89
     -
     - 0.00
     -
     - 3.89
   * - repair and port buffers
     - 18,984
     -
     -
     - 3.16
     -
     - 3.16
   * - ``u_tile_store``
     - 600
     - 2.99
     -
     - 0.00
     -
     - 2.99
   * - ``u_sequencer``
     - 474
     - 2.97
     -
     - 0.00
     -
     - 2.97
   * - ``u_weight_bank0`` to ``3``
     - 1,837
     - 7.32
     -
     - 0.00
     - 3.63
     - 10.95
   * - ``u_act_bank0`` to ``3``
     - 1,815
     - 6.88
     -
     - 0.00
     - 1.90
     - 8.78
   * - ``u_tile_store0``, ``1``
     - 923
     - 3.55
     -
     - 0.00
     - 0.14
     - 3.70
   * - ``u_input``
     - 372
     - 2.26
     -
     - 0.00
     -
     - 2.26
   * - ``u_framer``
     - 2,608
     - 2.22
     - 0.04
     - 0.00
     -
     - 2.26
   * - ``u_compressor``
     - 2,568
     - 1.84
     - 0.01
     - 0.00
     -
     - 1.84
   * - ``u_config``
     - 134
     - 0.84
     -
     - 0.00
     -
     - 0.84
   * - ``u_reset_sync``, change cells, fill
     - 182,888
     - 0.02
     -
     - 0.01
     -
     - 0.03

The flat netlist names its synthesized gates by number, so their 9.31 mW
cannot be given to a unit by name. The tie cells, which carry their
register's name, are the only combinational cells inside the units.

Cost of a held flip-flop
------------------------

The plan's figure of 3.3 uW for a clocked flip-flop that holds its value is
about half of what sign-off measured. The sign-off table gives these figures
for ``sg13g2_sdfrbpq_1`` at 155 MHz:

.. list-table::
   :header-rows: 1

   * - flip-flops
     - count
     - uW each
   * - free clock, no change in the whole RTL run
     - 907
     - 6.63
   * - free clock, gate-level Q changing in under 0.5% of cycles
     - 3,927
     - 6.37
   * - behind a gate that never opens (framer slot words and identifiers)
     - 1,888
     - 0.02 to 0.07
   * - drain registers, free clock, bit change 0.036
     - 3,168
     - 6.94
   * - accumulators, clock about half of the cycles, bit change 0.013
     - 3,168
     - 3.20
   * - column feeder ``next_word``, free clock, bit change 0.006
     - 704
     - 6.20
   * - operand ``act_reg``, clock about half of the cycles, bit change 0.014
     - 1,056
     - 3.55

A shut gate therefore saves about 6.2 uW for each flip-flop and held cycle
(0.040 pJ a cycle), and the tables below use that figure. The plan's 0.021 pJ
a cycle is about the energy of one clock edge in the cell's Liberty tables
(0.011 to 0.021 pJ, depending on the edge and the state), while a cycle has
two.

Idle fraction
-------------

The workload holds twelve events at full input rate. The sequencer runs for
exactly 1,768 cycles per event, 21,216 of the 22,700 cycles, so it is idle
for 1,484 cycles (6.5%), all before the first event and after the last. The
column clocks of the whole array are stopped in 5,336 cycles (23.5%), which
adds the gaps between layers and passes. Neither is the plan's 13%, which
equals 1 - 1,768 / 2,048, the slack against the required interval. The
locked workload has no such slack, since it streams at full rate.

Register groups
---------------

The table ranks the groups on the free clock by the saving of one gate per
group, count x 6.2 uW x (1 - load). The leaf column is the same share of the
free-clock leaf buffers, 17.30 mW over 11,859 flip-flops (1.46 uW each), which
is the most that can follow the gate. Groups already behind a gate in release
1.1.1 are listed at the end. The full table of 295 groups is written by
``make power-groups``.

.. list-table::
   :header-rows: 1

   * - rank
     - group
     - flops
     - mW
     - uW each
     - load
     - word load
     - bit change
     - gate saves (mW)
     - leaf (mW)
   * - 1
     - ``u_array.columns[*].cells[*].u_cell.drain``
     - 3,168
     - 21.99
     - 6.94
     - 0.390
     - 0.067
     - 0.036
     - 11.98
     - 2.82
   * - 2
     - ``u_array.columns[*].next_word``
     - 704
     - 4.36
     - 6.20
     - 0.277
     - 0.042
     - 0.006
     - 3.16
     - 0.74
   * - 3
     - ``u_gather.columns[*].taps``
     - 528
     - 3.50
     - 6.64
     - 0.184
     - 0.036
     - 0.002
     - 2.67
     - 0.63
   * - 4
     - ``u_array.columns[*].current_word``
     - 704
     - 4.78
     - 6.79
     - 0.445
     - 0.269
     - 0.028
     - 2.42
     - 0.57
   * - 5
     - ``u_requant.units[*].delay``
     - 576
     - 3.86
     - 6.69
     - 0.342
     - 0.197
     - 0.011
     - 2.35
     - 0.55
   * - 6
     - ``u_tile_store.nonempty1``
     - 256
     - 1.46
     - 5.69
     - 0.016
     - 0.016
     - 0.000
     - 1.56
     - 0.37
   * - 7
     - ``u_tile_store.nonempty0``
     - 256
     - 1.44
     - 5.63
     - 0.018
     - 0.018
     - 0.000
     - 1.56
     - 0.37
   * - 8
     - ``u_array.rows[*].skewed.skew``
     - 594
     - 4.87
     - 8.20
     - 0.755
     - 0.704
     - 0.267
     - 0.90
     - 0.21
   * - 9
     - ``u_requant.units[*].floor_reg``
     - 144
     - 1.03
     - 7.13
     - 0.355
     - 0.152
     - 0.084
     - 0.58
     - 0.14
   * - 10
     - ``u_requant.units[*].coarse_reg``
     - 144
     - 1.03
     - 7.15
     - 0.359
     - 0.159
     - 0.082
     - 0.57
     - 0.13
   * - 11
     - ``u_framer.frame_slot[*].order``
     - 84
     - 0.54
     - 6.44
     - 0.001
     - 0.000
     - 0.000
     - 0.52
     - 0.12
   * - 12
     - ``u_requant.units[*].result``
     - 96
     - 0.64
     - 6.69
     - 0.287
     - 0.089
     - 0.011
     - 0.42
     - 0.10
   * - 13 to 18
     - ``write_mask_reg`` of the weight banks and tile stores, each
     - 64
     - 0.43
     - 6.7
     - 0.000
     - 0.000
     - 0.000
     - 0.40
     - 0.09
   * - 19, 20
     - ``u_framer.out_data``, ``u_framer.prefetch_data``, each
     - 64
     - 0.43
     - 6.6
     - 0.003
     - 0.003
     - 0.001
     - 0.40
     - 0.09
   * - 21 to 41
     - ``output_reg`` and ``transport[*].data`` of the tile stores and
       activation banks, ``write_data_reg`` of the weight banks and tile
       stores, ``u_config.weight_write_data``, ``u_input.config_data`` and
       ``u_compressor.tile_write_mask``, each
     - 64
     - 0.39 to 0.44
     - 6.1 to 6.9
     - 0.022 to 0.062
     - same
     - 0.002 to 0.018
     - 0.37 to 0.39
     - 0.09
   * -
     - ``u_array.columns[*].cells[*].u_cell.acc`` (gated)
     - 3,168
     - 10.13
     - 3.20
     - 0.703
     - 0.044
     - 0.013
     -
     -
   * -
     - ``u_array.columns[*].cells[*].u_cell.weight_reg`` (gated)
     - 1,056
     - 5.52
     - 5.23
     - 0.754
     - 0.410
     - 0.199
     -
     -
   * -
     - ``u_array.columns[*].cells[*].u_cell.act_reg`` (gated)
     - 1,056
     - 3.74
     - 3.55
     - 0.678
     - 0.064
     - 0.014
     -
     -
   * -
     - ``u_compressor.accumulator[*].data`` (gated)
     - 2,048
     - 0.51
     - 0.25
     - 0.071
     - 0.036
     - 0.000
     -
     -

A gate for a whole group sees the union of its registers' changes. Gates for
parts of a group see less, and ``make power-groups`` prices the gate domains
that the plan names from the cycle-by-cycle change record of the same run:

.. list-table::
   :header-rows: 1

   * - gate domains
     - domains
     - flops
     - load (mean)
     - gates save (mW)
   * - drain chain, one gate per row
     - 12
     - 3,168
     - 0.227
     - 15.18
   * - drain chain, one gate for all (for comparison)
     - 1
     - 3,168
     - 0.390
     - 11.98
   * - ``next_word``, one gate per column
     - 11
     - 704
     - 0.042
     - 4.18
   * - ``current_word``, one gate per column
     - 11
     - 704
     - 0.269
     - 3.19
   * - gather taps, one gate per column
     - 11
     - 528
     - 0.036
     - 3.16
   * - requantize units (``delay``, ``floor_reg``, ``coarse_reg``, ``result``), one gate each
     - 6
     - 960
     - 0.302
     - 4.15
   * - row skew, one gate per row, marker bits included
     - 11
     - 594
     - 0.720
     - 1.03
   * - memory output and transport registers, one gate per memory
     - 10
     - 1,280
     - 0.231
     - 6.10
   * - tile-store nonempty vectors, one gate each
     - 2
     - 512
     - 0.017
     - 3.12

The memory wrappers' address, data and mask registers change in more cycles
than the memories are accessed (``address_reg`` of a tile store changes in
94% of the cycles), so their gate is the access and not the change. The
registered enables give these access rates over the 22,700 cycles:

.. list-table::
   :header-rows: 1

   * - memories
     - access (``memory_enable``)
     - read (``read_enable``)
     - plan
     - gates save (mW)
   * - ``u_weight_bank0`` to ``3``
     - 0.333 each
     - 0.324
     - 35%
     - 4.40
   * - ``u_act_bank0``, ``1``
     - 0.258 each
     - 0.114
     - 28%
     - 2.66
   * - ``u_act_bank2``, ``3``
     - 0.063 and 0.062
     - 0.029 and 0.027
     - 7%
     - 3.12
   * - ``u_tile_store0``, ``1``
     - 0.086 and 0.084
     - 0.068
     - 9%
     - 3.02

The saving counts 136 address, data and mask registers per memory gated with
the access, and 128 output and transport registers gated with the read. In
all it is 13.20 mW.

The plan's estimates against the measurement
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - measure
     - plan (mW)
     - measured rates at 3.3 uW (mW)
     - measured rates at 6.2 uW (mW)
   * - drain chain, one gate per row
     - about 7
     - 8.1
     - 15.2
   * - memory wrapper registers, gated with the access and the read
     - about 7
     - 7.0
     - 13.2
   * - column feeders, gather taps, requantize lanes and row skew, gated as
       above
     - about 9
     - 8.4
     - 15.7
   * - control registers (configuration, input, tile-store, sequencer,
       framer and compressor groups of eight or more flip-flops, one gate
       each)
     - about 3
     - 4.8
     - 9.0
   * - clock network
     - at most about 8
     - at most 12.5
     - at most 12.5
   * - data activity
     - about 1
     - not measured
     - not measured

The plan's rates hold. Its access rates agree with the measured ones to two
points, and a drain row changes in 22.7% of all cycles (24.3% of the cycles
in which the array runs), below the plan's 645 of 1,768 cycles because a
shift of equal values is no change. At the plan's 3.3 uW the first three
rows come out within 1.1 mW of its figures, and the control registers about
2 mW above. At the measured 6.2 uW every flip-flop saving is about twice the
plan's. The four rows then add to 53.1 mW against the 22.9 mW that the 127 mW
target needs, before any clock-network saving.

These savings are upper bounds. A gate's enable is a register output or a
shallow decode of one, so it opens in some cycles without a change, and each
new gate draws its own clock power. The row skew's first-marker bits stay on
the free clock, and the enable flip-flops of the memory wrappers stay on it
too. The clock-network figure is the free-clock leaf power in proportion to
the gated flip-flops and their held cycles (1.46 uW a flip-flop). Only the
part below each gate follows, so the layout decides how much of it is saved.

Power estimate before routing
-----------------------------

``scripts/power_estimate.tcl`` (``make power-estimate``) prices a placed or
clock-tree layout with OpenROAD. It reads the DEF, the typical Liberty and the
memory's typical view, sets the 6.45 ns clock and takes placement parasitics
(or a SPEF when one is given). It then sets the RTL run's toggle rate and duty
on every register output, on the net that drives every register's D pin, on
the memory outputs, on the input ports and on every pin below a clock gate.
Tie outputs are held constant. The timer propagates the rest. The estimate
prints the four classes and writes an instance table and the clock list,
which ``power_groups.py`` reads.

Calibrated on the r32 layout (``6_final.def``, activity of the RTL run):

.. list-table::
   :header-rows: 1

   * - class
     - sign-off s15 (mW)
     - placement estimate (mW)
     - with the s15 SPEF (mW)
   * - sequential
     - 101.06
     - 100.89 (-0.2%)
     - 100.88 (-0.2%)
   * - clock network
     - 30.70
     - 34.17 (+11.3%)
     - 30.70 (0.0%)
   * - combinational
     - 12.47
     - 27.67 (+122%)
     - 27.16 (+118%)
   * - macros
     - 5.68
     - 5.65 (-0.4%)
     - 5.65 (-0.4%)
   * - total
     - 149.90
     - 168.38 (+12.3%)
     - 164.39 (+9.7%)

By group, every flip-flop group above 1 mW comes within 2% of sign-off from
placement and within 0.5% with the SPEF. The largest register miss is the
weight banks' ``output_reg`` at -7% to -10% (0.41 against 0.45 mW). The
clock buffers come out 9.5% to 18.7% high from placement and within 0.01%
with the SPEF, so the placement estimate of wire capacitance is the only
cause there. Every ``u_*`` unit comes within 0.11 mW of sign-off in either case.

The synthesized logic is the estimate's weakness. It comes out at 23.8 to
24.2 mW against sign-off's 9.31 mW, because the timer propagates activity
through the arithmetic cones as if their inputs were independent, while
sign-off counts every net of a gate-level run. A layout idea is therefore
priced by its change in the sequential, clock and macro classes, which the
estimate follows closely, and the combinational class is read as an offset
of about 15 mW.

The estimate also runs on the release 1.0 clock-tree database
(``4_cts.odb`` of the release flow, written to DEF first): 169.5 mW in all,
100.55 sequential, 33.35 clock, 29.95 combinational and 5.65 macro, in 41
seconds. The flow's own ``.odb`` files come from the router's tool in a newer
database format than the installed OpenROAD reads, so such a database is
written to DEF first. Run on that tool directly, the script returned 57.2 mW
sequential for the same database, which is not usable.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``make power-activity``, build from clean and workload run
     - 26 s (build with 4 threads, run 3.5 s)
   * - ``power_groups.py`` on sign-off's table
     - 1.4 s
   * - ``make power-groups`` with the activity run
     - 7 s after the first build
   * - ``make power-estimate``, placement parasitics, 4 threads
     - 62 to 77 s, 1.4 GB
   * - ``make power-estimate`` with the s15 SPEF
     - 71 to 80 s, 1.7 GB

What was not done
-----------------

No glitch power is counted, in sign-off's figures or here, since both come
from runs without cell delays. The estimate's combinational class is not
corrected. The leaf share of the clock network is a proportion, not a
layout result, and the data-activity saving of about 1 mW was not measured.
The savings assume enables that open only when a register changes. The
estimate was not run on a revision 1.2 layout, since none exists yet.
