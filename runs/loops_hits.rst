Accumulate loops of run r32
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r32, commit b00922e.

Timing is at the slow corner of ``sg13g2_stdcell_slow_1p08V_125C``
(1.08 V, 125 C), with parasitics extracted from the routed wires
with ``IHP_rcx_patterns.rules``, in the function mode of
``constraints/func.sdc``. The timer holds these settings of it::

    create_clock -name clk -period 6.4500 [get_ports {clk}]
    set_clock_uncertainty -setup 0.2000 clk
    set_case_analysis 0 [get_ports {scan_en}]
    set_timing_derate -early 0.9500
    set_timing_derate -late 1.0500

Each of the 132 cells has 24 accumulator bits. Every bit has a setup check
from each of the cell's four register groups (activation, weight, first-tap
marker and accumulator), 12,672 checks in all, against the next edge one
period of 6.45 ns later, with 0.200 ns of uncertainty. None is a path delay
or a multicycle path. None of the exceptions of the constraints names a loop
register or the clock::

    set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 3.0000
    set_false_path -hold -from [get_ports {rst_n}]

The worst 20 cells and the best, by their worst path:

====  ======  ===  ==========  ===============================================================  =========================================================
rank  column  row  slack (ns)  start point                                                      end point
====  ======  ===  ==========  ===============================================================  =========================================================
1     2       2    +0.537      ``u_array.columns[2].cells[2].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[2].cells[2].u_cell.acc[23]$_DFF_P_/D``
2     9       10   +0.583      ``u_array.columns[9].cells[10].u_cell.first_reg$_DFF_P_/Q``      ``u_array.columns[9].cells[10].u_cell.acc[23]$_DFF_P_/D``
3     2       3    +0.608      ``u_array.columns[2].cells[3].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[2].cells[3].u_cell.acc[23]$_DFF_P_/D``
4     0       6    +0.636      ``u_array.columns[0].cells[6].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[0].cells[6].u_cell.acc[23]$_DFF_P_/D``
5     6       9    +0.642      ``u_array.columns[6].cells[9].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[6].cells[9].u_cell.acc[23]$_DFF_P_/D``
6     1       11   +0.662      ``u_array.columns[1].cells[11].u_cell.first_reg$_DFF_P_/Q``      ``u_array.columns[1].cells[11].u_cell.acc[23]$_DFF_P_/D``
7     6       8    +0.689      ``u_array.columns[6].cells[8].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[6].cells[8].u_cell.acc[20]$_DFF_P_/D``
8     6       4    +0.705      ``u_array.columns[6].cells[4].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[6].cells[4].u_cell.acc[23]$_DFF_P_/D``
9     7       8    +0.733      ``u_array.columns[7].cells[8].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[7].cells[8].u_cell.acc[23]$_DFF_P_/D``
10    8       4    +0.747      ``u_array.columns[8].cells[4].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[8].cells[4].u_cell.acc[23]$_DFF_P_/D``
11    2       5    +0.794      ``u_array.columns[2].cells[5].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[2].cells[5].u_cell.acc[23]$_DFF_P_/D``
12    5       3    +0.798      ``u_array.columns[5].cells[3].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[5].cells[3].u_cell.acc[23]$_DFF_P_/D``
13    8       0    +0.801      ``u_array.columns[8].cells[0].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[8].cells[0].u_cell.acc[19]$_DFF_P_/D``
14    9       2    +0.802      ``u_array.columns[9].cells[2].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[9].cells[2].u_cell.acc[21]$_DFF_P_/D``
15    0       5    +0.808      ``u_array.columns[0].cells[5].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[0].cells[5].u_cell.acc[23]$_DFF_P_/D``
16    0       1    +0.829      ``u_array.columns[0].cells[1].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[0].cells[1].u_cell.acc[23]$_DFF_P_/D``
17    1       9    +0.859      ``u_array.columns[1].cells[9].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[1].cells[9].u_cell.acc[23]$_DFF_P_/D``
18    8       6    +0.875      ``u_array.columns[8].cells[6].u_cell.first_reg$_DFF_P_/Q``       ``u_array.columns[8].cells[6].u_cell.acc[23]$_DFF_P_/D``
19    0       7    +0.892      ``u_array.columns[0].cells[7].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[0].cells[7].u_cell.acc[23]$_DFF_P_/D``
20    7       11   +0.920      ``u_array.columns[7].cells[11].u_cell.first_reg$_DFF_P_/Q``      ``u_array.columns[7].cells[11].u_cell.acc[22]$_DFF_P_/D``
132   10      5    +1.432      ``u_array.columns[10].cells[5].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[10].cells[5].u_cell.acc[23]$_DFF_P_/D``
====  ======  ===  ==========  ===============================================================  =========================================================

The worst slack is +0.537 ns, in column 2, row 2.
