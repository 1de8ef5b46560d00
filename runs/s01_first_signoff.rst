s01: first whole sign-off run
=============================

The routed layout of run r05 (eleven columns, flat strips, core 2,643 x
1,888 um) went through ``signoff run signoff/tanzanite.toml`` whole, in both
modes and at the slow, typical and fast corners. The run was stopped during
the kit's extra DRC rules, after 32 minutes, once every other check but drc
and lvs had given its verdict.

::

    FAIL  electrical   17 of 19 items passed, 563 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst
            u_gather.bin_counts[18]$_DFF_P_/D 2.606 ns (at most 2.507)
    FAIL  slack        41 of 42 items passed, 579 s
            fail setup/func/slow_1p08V_125C: -0.17459 ns (at least 0),
            u_tile_store.read_store_delay[3]$_DFF_P_/Q to
            u_gather.bin_counts[34]$_DFF_P_/D; 1 of 43472 endpoints miss
    PASS  gatesim      22 of 22 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1885 s
    PASS  routing      6 of 6 items passed, 1922 s

Passed: lock, design, bench, coverage, size, placement, structure, grid,
antenna, macros, crossings, parasitics, equiv, corners, exceptions,
constrained, clocks, sdc, gatesim, mutants, power, ir, routing. Not reached:
drc, lvs, goals, record.

Diagnosis
---------

Both misses lie on one path, from the tile-store select register through the
mask multiplexer and the bin counters of the gather. Its gates drive long
wires at the slow corner:

::

     3  223.4745    1.0969    0.9271    3.4241 v _098366_/Y (sg13g2_nand2b_2)
     2  159.1903    2.0151    1.5460    6.5824 ^ _126492_/Y (sg13g2_nor2_1)
     1  180.0755    0.9386    1.2663    7.8488 v _126493_/Y (sg13g2_a21oi_2)

The flow's last repair ran on the global router's estimate, where this path
had slack. The detailed router took these nets round the tile-store channel,
and sign-off's slow corner adds 12% of wire capacitance to the extraction
rules that the flow reads, so the path lost 0.4 ns after the last repair.

Fix
---

The repair after global routing now keeps 0.2 ns of setup margin, and an ECO
stage (``flow/eco.tcl``) extracts the routed wires, repairs slew, setup and
hold with a margin of 0.15 ns, legalizes the new cells and routes the changed
nets again. On the next layout (run r06) the stage took the slow-corner setup
from -0.413 to +0.161 ns, by its own extraction.

Other findings of the run that changed the flow: the four-state simulation of
the final netlist showed 13 scan outputs unknown after reset, because their
chains ended on accumulators without a reset, so every chain now ends on a
flop with a reset; and the memories' clock pins arrived 1.0 to 1.1 ns before
the registers on a separate tree of the tree builder's, so they are now hung
one buffer stage ahead of the registers.
