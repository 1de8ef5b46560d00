s07: release sign-off from a clean clone
========================================

A fresh clone of commit 9ba328b, with an empty build folder and an empty home
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` on eight threads: the
whole flow from synthesis to GDS with the ECO stage, the hand-off views, the
whole sign-off run with the release bars, and the project's own scripts
(the floorplan and scan check, the routed checks, the scan shift and
four-state simulations, the view check and ``make targets``). It ended
without error after 33 minutes 30 seconds of wall time, 27 of them in the
sign-off run. The layout it built is the same as run r21's, with an equal DEF
(SHA-1 bb37f5b1), so it is the release layout::

    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        42 of 42 items passed, 332 s
    PASS  clocks       10 of 10 items passed, 569 s
    PASS  lvs          10 of 10 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tanzanite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars found nothing that the run s06 had not passed. Its record
check held the main figures to ``signoff.csv`` of run s06 within the 2% of
the record, and every figure in the README came out equal: setup slack
+0.375 ns, hold slack +0.076 ns, 2.34 mm2 of cells, 149.7 mW, clock-pin
transition 122 ps at the typical corner and 0.035% static IR drop.

The project's scripts passed, with the two open rows reported as open::

    open  register clock spread: 0.156 ns at slow_1p08V_125C against 0.150 ns, listed as clock_skew
    pass  register clock spread: 0.114 ns at fast_1p32V_m40C against 0.150 ns
    open  global-route overflow: 3 tracks over the adjusted capacity on 3 gcell edges: H (1915, 1742), H (1915, 1800), V (1937, 1786), listed as global_route_overflow
    pass  starting utilization: 62.0% (cells 44.3%, macros 17.8%) against 62% within 1 points
    pass  aspect ratio: 1.401:1 (2711.52 by 1935.36 um) against 1.40:1
    pass  fixed latency: 88 of 88 events in 11 runs at 4608 cycles
    pass  event interval: 1768 cycles, at most 1861 at 11 columns

``runs/latency.rst`` is the table that this run's ``make latency`` wrote.
