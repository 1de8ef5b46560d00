r08: a tighter skew bound and cloned clock gates
================================================

A trial of the clock tree only, on the layout of run r07: the tree builder
got ``-max_skew 0.05`` and ``-clone_clock_gates``, to bring the registers'
clock arrivals within the plan's 150 ps. Everything else was unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - skew bound
     - register arrivals (slow corner)
     - spread
     - slow setup after the ECO
   * - r07
     - 0.12 ns
     - 1.82 to 2.04 ns
     - 0.221 ns
     - +0.186 ns
   * - r08
     - 0.05 ns, clock gates cloned
     - 2.03 to 2.27 ns
     - 0.241 ns
     - +0.225 ns

The spread did not shrink: the latest registers sit behind the array
columns' clock gates, whose branches the tree builder balances against the
ungated tree only coarsely, and a tighter bound on its own skew estimate
does not reach them. The trial was not kept. Balancing those branches needs
the gated nets built as trees of their own against a common target
(``-clk_nets`` with the gate outputs), which is not tried yet; the skew stays
open in ``signoff/pending``.
