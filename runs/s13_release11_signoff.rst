Run s13: release 1.1 from a clean clone
========================================

A fresh clone of commit 023faeb, with an empty build folder and an empty home
folder, ran ``make signoff`` on eight threads (``NUM_CORES=8``). It built the
release layout from synthesis to GDS, its views, the whole sign-off of
``signoff/tanzanite.toml`` and the project's scripts on it, then the patched
copy, the ECO stage on the release database, the whole sign-off of
``signoff/tanzanite_hits.toml`` and the project's scripts on the ECO layout.
Later commits change documents, records and run tables only.

The release layout's DEF equals that of run r21, and the ECO layout's DEF
equals that of run r26 (the same MD5 sum, 4dc13e7a). Every figure of both
sign-off runs lies within 2% of ``signoff.csv``.

Release 1.0 configuration::

   SIGNOFF PASS tanzanite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.3748 hold_slack_ns=0.076275 power_mw=149.69 ...

Release 1.1 configuration::

   OPEN  equiv        5 of 6 items passed, 2184 s
   SIGNOFF OPEN tanzanite_hits (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

Every check but the equivalence passed, the frozen layout, the goals on the
change's size and the record included. The equivalence leaves the same 300
accumulator bits of unchanged array cells undecided as in run s12, which the
``tool:`` row of ``signoff/pending`` lists, so the verdict is open and release
1.1 is not signed off. The project's proof of the ECO netlist against the
patched RTL ended ``EQUIVALENT (exit 0)``.

The project's scripts on the release layout passed, with the two open rows as
before::

   open  register clock spread: 0.156 ns at slow_1p08V_125C against 0.150 ns, listed as clock_skew
   open  global-route overflow: 3 tracks over the adjusted capacity on 3 gcell edges: ..., listed as global_route_overflow

On the ECO layout::

   pass  slack setup/func/slow_1p08V_125C: 0.366 ns
   pass  slack hold/func/fast_1p32V_m40C: 0.094 ns
   SCAN PASS
   XCHECK PASS
   Verdict: EQUIVALENT (exit 0)
   pass  fixed latency: 103 of 103 events in 12 runs at 4608 cycles
   pass  event interval: 1768 cycles, at most 1861 at 11 columns
   open  register clock spread: 0.410 ns at slow_1p08V_125C against 0.150 ns, listed as clock_skew
   open  ECO global-route overflow: round 1 (patch, 931 nets), 36 tracks over the adjusted capacity on 27 gcell edges, listed as global_route_overflow
   open  ECO global-route overflow: round 2 (repaired, 764 nets), 1 tracks over the adjusted capacity on 1 gcell edges, listed as global_route_overflow
   pass  ECO global-route overflow: round 3 (second, 4 nets), its congestion table gives no edge over

The scan shift through the 16 chains, the four-state simulations of the
patched RTL and of the ECO netlist, the views and their check against the ECO
layout and flat timing, the latency of every event and the accumulate-loop
report passed as well; the spoiled inputs of the scan checks failed as they
must.

``make signoff`` ended with exit 0 after 3,995 s (66.6 minutes), of which
the release layout and its checks took about 32 minutes and the change with
its sign-off and checks about 34. The latency records it wrote differ from
the committed ones only in the commit they name. Not run: the kit's extra DRC
rules, as at release 1.0; ``--release``, which no open row allows.
