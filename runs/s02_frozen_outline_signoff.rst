s02: sign-off run on the frozen outline
=======================================

The layout of run r06 went through the whole sign-off run with the kit's
extra DRC rules off. Every check up to the decks gave its verdict; the run
was then stopped, because a make target started while it ran rebuilt the
layout under it (the ECO stage's inputs had changed), so its drc and lvs
would have read another layout than the rest.

::

    FAIL  electrical   17 of 19 items passed, 624 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _126590_/B
            2.652 ns (at most 2.507), _126591_/A1 2.652 ns (at most 2.507)
    PASS  slack        42 of 42 items passed, 646 s
    PASS  clocks       10 of 10 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 2090 s
            note: static, with ideal supplies: VDD over its 77 pin shapes on
            TopMetal1; VSS over its 78 pin shapes on TopMetal1

Passed: lock, design, bench, coverage, size, placement, structure, grid,
antenna, macros, equiv, crossings, parasitics, corners, slack, mutants,
gatesim, exceptions, constrained, clocks, sdc, power, ir, rtl. Failed:
electrical. Not judged: routing, drc, lvs, goals, record.

Diagnosis
---------

Setup and hold now pass at every corner in both modes. The three pins over
the slew limit are the inputs of the gather's bin counter that the worst path
of s01 also reached: an ``sg13g2_a21oi_1`` drives a long net out of the tile
store channel. The ECO stage's repair saw 2.40 ns against the 2.507 ns limit
with the extraction rules' capacitance, and sign-off's slow corner adds 12%.

Fix
---

The ECO stage repairs slew and capacitance with a 20% margin. On the rebuilt
layout (run r07) no pin exceeds 2.1 ns with the extraction rules, and the
ECO's slow setup slack is +0.186 ns.

The clock tree is now built with ``-max_skew 0.12``: by default the tree
builder may spend a tenth of the period on skew for timing.
