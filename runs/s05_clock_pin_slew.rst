s05: clock-pin transition at the typical corner
===============================================

The layout of run r20 (commit 8936502) went through the whole sign-off run
with ``--record`` in 27 minutes on twelve threads and ended ``SIGNOFF FAIL``
on one check. Every other check passed, DRC and LVS included::

    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        42 of 42 items passed, 357 s
    FAIL  clocks       8 of 10 items passed, 600 s
            fail slew/func/typ_1p20V_25C: 163.61 ps (at most 150), u_requant.units[0].delay[11][12]$_DFF_P_/CLK; 3 of 21221 pins over
            fail slew/shift/typ_1p20V_25C: 163.61 ps (at most 150), u_requant.units[0].delay[11][12]$_DFF_P_/CLK; 3 of 21221 pins over
    PASS  lvs          10 of 10 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 1625 s
    SIGNOFF FAIL tanzanite (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Sign-off holds every register clock pin to 150 ps at the typical corner. The
ECO stage of run r20 had sized the clock tree for arrival alone, and accepted
any cell whose output stayed within 0.28 ns at the slow corner. Before that
stage no leaf's loads exceeded 0.20 ns at the slow corner (the first check of
run r21 sized nothing up), so the three pins over the bar lay behind leaves
that the sizing had made weaker. They reached 0.272 ns at the slow corner and
164 ps at the typical one. Timing the same layout with the sign-off
parasitics also showed the clock pin of ``u_tile_store0`` at 0.310 ns against
the constraints' 0.3 ns, on a branch net that the tree builder had sized
without the memory pin. Sign-off's electrical check did not report it.

On run r20 a register clock pin of 0.231 ns at the slow corner reached 150 ps
at the typical one. Run r21 therefore holds the leaves to 0.20 ns and the rest
of the tree to 0.28 ns at the slow corner, measured at the loads, and sizes up
every tree cell beyond them before it trims. The figures this run wrote to
``signoff.csv`` were not kept, and run s06 recorded the layout of run r21.

Not done: the worst paths of this run were not grouped by class, because run
s06 overwrote its timing reports first. Its report gives setup +0.329 ns at
the slow corner and hold +0.076 ns at the fast corner.
