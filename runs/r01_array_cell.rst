r01: array cell alone
=====================

The multiply-accumulate cell of ``tz_array_cell`` was synthesized and placed on
its own at the slow corner (1.08 V, 125 C), with the clock at 6.45 ns, 0.2 ns
of setup uncertainty and 5% derates, before the rest of the design existed.
Parasitics came from placement estimates and the clock was ideal.

Result
------

The loop from the registered operands through the multiplier into the 24-bit
accumulator fits in one cycle. Synthesis already builds the product and the
accumulate as one adder tree with a single carry-propagate adder, so no
hand-built Booth structure was needed.

::

    Startpoint: weight_reg[1]$_DFF_P_
    Endpoint: acc[23]$_DFF_P_
         8    0.050    0.140    0.371    0.371 v weight_reg[1]$_DFF_P_/Q (sg13g2_dfrbpq_2)
         ...
         1    0.002    0.065    0.164    5.823 v _0823_/Y (sg13g2_xnor2_1)
                       0.065    0.000    5.823 v acc[23]$_DFF_P_/D (sg13g2_dfrbpq_1)

.. list-table::
   :header-rows: 1

   * - build
     - placed loop slack
   * - synthesized against 6.45 ns
     - +0.22 ns (+0.60 ns after repair)
   * - synthesized against 5.45 ns
     - +1.27 ns
   * - the same, scan flops swapped in
     - +0.97 ns

Decision
--------

Synthesis trades slack for area when it is given the real clock alone, so the
synthesis script margins the accumulator registers by 0.6 ns and derates the
cells by a further 10%. This cost no area in the cell. The loop stays a plain
single-cycle path with no exception.

Not checked: routed parasitics and the clock tree, which the full runs add.
