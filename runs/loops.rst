Accumulate loops of run r61
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r61, commit 5b9dd89.

Timing is at the slow corner of ``sg13g2_stdcell_slow_1p08V_125C``
(1.08 V, 125 C), with parasitics extracted from the routed wires
with ``IHP_rcx_patterns.rules``, in the function mode of
``constraints/func.sdc``. The timer holds these settings of it::

    create_clock -name clk -period 5.8800 [get_ports {clk}]
    set_clock_uncertainty -setup 0.2000 clk
    set_case_analysis 0 [get_ports {scan_en}]
    set_timing_derate -early 0.9500
    set_timing_derate -late 1.0500

Each of the 132 cells has 24 accumulator bits. Every bit has a setup check
from each of the cell's four register groups (activation, weight, first-tap
marker and accumulator), 12,672 checks in all, against the next edge one
period of 5.88 ns later, with 0.200 ns of uncertainty. None is a path delay
or a multicycle path. None of the exceptions of the constraints names a loop
register or the clock::

    set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 3.0000
    set_false_path -hold -from [get_ports {rst_n}]

The worst 20 cells and the best, by their worst path:

====  ======  ===  ==========  ==============================================================  =========================================================
rank  column  row  slack (ns)  start point                                                     end point
====  ======  ===  ==========  ==============================================================  =========================================================
1     8       10   +0.396      ``u_array.columns[8].cells[10].u_cell.first_reg$_DFF_PN0_/Q``   ``u_array.columns[8].cells[10].u_cell.acc[23]$_DFF_P_/D``
2     4       3    +0.500      ``u_array.columns[4].cells[3].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[4].cells[3].u_cell.acc[23]$_DFF_P_/D``
3     9       3    +0.502      ``u_array.columns[9].cells[3].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[3].u_cell.acc[23]$_DFF_P_/D``
4     5       4    +0.507      ``u_array.columns[5].cells[4].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[5].cells[4].u_cell.acc[23]$_DFF_P_/D``
5     7       2    +0.516      ``u_array.columns[7].cells[2].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[7].cells[2].u_cell.acc[23]$_DFF_P_/D``
6     2       2    +0.518      ``u_array.columns[2].cells[2].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[2].cells[2].u_cell.acc[23]$_DFF_P_/D``
7     0       4    +0.526      ``u_array.columns[0].cells[4].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[0].cells[4].u_cell.acc[23]$_DFF_P_/D``
8     5       0    +0.540      ``u_array.columns[5].cells[0].u_cell.act_reg[1]$_DFF_P_/Q``     ``u_array.columns[5].cells[0].u_cell.acc[23]$_DFF_P_/D``
9     8       8    +0.541      ``u_array.columns[8].cells[8].u_cell.weight_reg[2]$_DFF_P_/Q``  ``u_array.columns[8].cells[8].u_cell.acc[23]$_DFF_P_/D``
10    9       0    +0.544      ``u_array.columns[9].cells[0].u_cell.act_reg[2]$_DFF_P_/Q``     ``u_array.columns[9].cells[0].u_cell.acc[23]$_DFF_P_/D``
11    2       9    +0.553      ``u_array.columns[2].cells[9].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[2].cells[9].u_cell.acc[23]$_DFF_P_/D``
12    9       6    +0.554      ``u_array.columns[9].cells[6].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[6].u_cell.acc[23]$_DFF_P_/D``
13    3       0    +0.555      ``u_array.columns[3].cells[0].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[3].cells[0].u_cell.acc[22]$_DFF_P_/D``
14    2       7    +0.565      ``u_array.columns[2].cells[7].u_cell.act_reg[0]$_DFF_P_/Q``     ``u_array.columns[2].cells[7].u_cell.acc[23]$_DFF_P_/D``
15    5       7    +0.565      ``u_array.columns[5].cells[7].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[5].cells[7].u_cell.acc[23]$_DFF_P_/D``
16    5       2    +0.568      ``u_array.columns[5].cells[2].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[5].cells[2].u_cell.acc[22]$_DFF_P_/D``
17    0       0    +0.578      ``u_array.columns[0].cells[0].u_cell.weight_reg[3]$_DFF_P_/Q``  ``u_array.columns[0].cells[0].u_cell.acc[22]$_DFF_P_/D``
18    6       2    +0.582      ``u_array.columns[6].cells[2].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[6].cells[2].u_cell.acc[21]$_DFF_P_/D``
19    3       7    +0.585      ``u_array.columns[3].cells[7].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[3].cells[7].u_cell.acc[23]$_DFF_P_/D``
20    9       11   +0.589      ``u_array.columns[9].cells[11].u_cell.first_reg$_DFF_PN0_/Q``   ``u_array.columns[9].cells[11].u_cell.acc[17]$_DFF_P_/D``
132   2       1    +1.083      ``u_array.columns[2].cells[1].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[2].cells[1].u_cell.acc[23]$_DFF_P_/D``
====  ======  ===  ==========  ==============================================================  =========================================================

The worst slack is +0.396 ns, in column 8, row 10.
