s03: sign-off pass
==================

The layout of run r07 (commit b6c33c2) went through the whole sign-off run,
``signoff run signoff/tanzanite.toml --record``, in both modes at the slow,
typical and fast corners, with the kit's main DRC rules (the extra rules are
off, as at a release above 10,000 cells). It took 47 minutes on twelve
threads and ended ``SIGNOFF PASS``; its figures are in ``signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 534 s
    PASS  slack        42 of 42 items passed, 556 s
    PASS  ir           2 of 2 items passed, 1539 s
    PASS  routing      6 of 6 items passed, 2388 s
    PASS  lvs          10 of 10 items passed, 2517 s
    PASS  drc          3 of 3 items passed, 2814 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.153 / +1.474 / +2.172 ns
   * - hold slack, func, slow / typical / fast
     - +0.213 / +0.132 / +0.084 ns
   * - setup slack, shift, slow
     - +4.946 ns
   * - worst setup path
     - ``u_tile_store1.u_macro`` to ``u_tile_store1.output_reg[22]``, the
       memory read, +0.153 ns
   * - worst hold path
     - ``u_weight_bank0.write_mask_reg[35]`` into ``u_weight_bank0.u_macro``,
       fast corner, +0.084 ns
   * - clock latency, skew, slew
     - 1.92 ns at the slow corner, 0.209 ns, 109 ps
   * - port skew
     - 0.105 ns
   * - static IR drop
     - 0.039% (0.47 mV), fed over the 77 and 78 TopMetal1 strap pins
   * - power (workload run)
     - 163.1 mW, of which clock 43.1 mW
   * - cells
     - 108,122 synthesized, 129,087 placed (fill excluded)
   * - DRC and router violations
     - 0 and 0
   * - coverage
     - 100% of lines, 99.7% of branches
   * - mutants
     - 90% of 30 over all modules, 95% of 20 in control logic

The project's own scripts passed on the same layout: the floorplan and scan
check, the routed checks, the scan shift simulation through all 16 chains,
the four-state runs on the RTL and the final netlist, ``make targets``
(starting utilization 62.0%, aspect ratio 1.401, routing layers, latency on
all 88 unheld events, interval 1,768) and the equivalence proof in CI. The
accumulate-loop report (``make loops``) gives +0.813 ns for the worst of the
132 cells (column 9, row 10).

Open: the registers' clock arrivals span 0.209 ns, against the plan's 150 ps
at the registers, which sign-off does not bound. The tree builder balances the
clock-gated column branches only coarsely; listed in ``signoff/pending``.
