s06: sign-off pass of the closed layout
=======================================

The layout of run r21 (built from commit a459946) went through the whole
sign-off run, ``signoff run signoff/tanzanite.toml --record``, at commit
9437120, in both modes at the slow, typical and fast corners with the kit's
main DRC rules. It took 27 minutes on twelve threads and ended
``SIGNOFF PASS``; its figures are in ``signoff.csv``::

    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        42 of 42 items passed, 348 s
    PASS  clocks       10 of 10 items passed, 562 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  routing      6 of 6 items passed, 1076 s
    PASS  lvs          10 of 10 items passed, 1506 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tanzanite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - s03 (run r07)
     - s06 (run r21)
   * - setup slack, func, slow / typical / fast
     - +0.153 / +1.474 / +2.172 ns
     - +0.375 / +1.624 / +2.235 ns
   * - hold slack, func, slow / typical / fast
     - +0.213 / +0.132 / +0.084 ns
     - +0.218 / +0.137 / +0.076 ns
   * - setup slack, shift, slow
     - +4.946 ns
     - +5.479 ns
   * - clock latency and skew (sign-off's measure)
     - 1.92 ns, 0.209 ns
     - 1.67 ns, 0.193 ns
   * - clock pin transition at the typical corner
     - 109 ps
     - 122 ps
   * - port skew
     - 0.105 ns
     - 0.125 ns
   * - static IR drop
     - 0.039% (0.47 mV)
     - 0.035% (0.42 mV)
   * - power (workload run)
     - 163.1 mW, of which clock 43.1 mW
     - 149.7 mW, of which clock 30.6 mW
   * - cells
     - 108,122 synthesized, 129,087 placed
     - 108,122 synthesized, 129,564 placed
   * - wire length
     - 6.80 m
     - 6.67 m
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

Sign-off's skew counts the derated latest against the derated earliest arrival
with the reconvergence credit. The project's own measure without derates
(``make targets``) gives 0.156 ns at the slow corner and 0.114 ns at the fast
one, against 0.211 ns for run r07.

Worst paths by class
--------------------

``scripts/worst_paths.py`` groups the worst 2,000 setup paths at the slow corner
and the worst 2,000 hold paths at the fast corner of the function mode from
the sign-off reports::

    worst 2000 setup/output setup paths, func mode, slow_1p08V_125C
      class            paths worst (ns)  worst path
      memory read        640     +0.375  u_weight_bank3.u_macro/A_DOUT[27] -> u_weight_bank3.output_reg[27]$_DFF_P_/D
      accumulate loop   1042     +0.548  u_array.columns[2].cells[2].u_cell.first_reg$_DFF_P_/Q -> u_array.columns[2].cells[2].u_cell.acc[23]$_DFF_P_/D
      ports              109     +0.563  in_data[17] -> u_input.last_row[1]$_DFFE_PN0P_/D
      other              209     +0.602  u_framer.result_slot[0]$_DFFE_PN0P_/Q -> u_framer.rank_beaters[4]$_DFF_P_/D
    worst 2000 hold/output hold paths, func mode, fast_1p32V_m40C
      class            paths worst (ns)  worst path
      scan              1527     +0.076  u_array.columns[7].cells[5].u_cell.drain[21]$_DFF_P_/Q -> u_array.columns[6].cells[5].u_cell.acc[22]$_DFF_P_/SCD
      memory write       355     +0.083  u_act_bank1.write_data_reg[29]$_DFF_P_/Q -> u_act_bank1.u_macro/A_DIN[29]
      other              114     +0.086  u_array.rows[5].skewed.skew[4][1]$_DFF_P_/Q -> u_array.columns[0].cells[5].u_cell.weight_reg[1]$_DFF_P_/D
      transport            2     +0.117  u_act_bank0.output_reg[32]$_DFF_P_/Q -> u_act_bank0.transport[1].data[32]$_DFF_P_/D
      ports                2     +0.123  in_data[16] -> u_input.entry1_data[16]$_DFFE_PP_/D

No transport or scan path is among the worst 2,000 setup paths. The memory
read still limits the clock, now at ``u_weight_bank3`` (+0.375 ns) ahead of
``u_tile_store1`` (+0.424 ns, +0.153 ns in s03). Its budget is set by the
memory's clock-to-output of 5.491 ns at the slow corner with the late derate,
the 0.183 ns buffer to the output register, the register's setup of 0.332 ns
and the 0.2 ns setup uncertainty, 6.21 ns of the 6.45 ns period. The memory's
clock pin hangs one branch ahead of the output register's leaf. It arrives
at 1.551 ns against 1.580 ns at the register, both derated, so the advance
gives 0.029 ns on this path and the reconvergence credit of the shared tree
another 0.106 ns. Across the ten memories the advance on the mean register
arrival is 0.195 to 0.296 ns without derates.

Not checked: in the scan shift mode the reports list 700 setup paths whose
worst is +8.243 ns, while sign-off gives +5.479 ns for that mode, so the
grouping is shown for the function mode only, where its worst figures equal
sign-off's.

On this build ``make check-views`` and ``make clock-arrivals`` passed, with the
clock skew open. The rest of the project's scripts in ``make signoff`` ran on
the same layout rebuilt from a clean clone (run s07).
