Accumulate loops of run r38
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r38, commit 7dc64c9.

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
1     4       1    +0.484      ``u_array.columns[4].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[1].u_cell.acc[23]$_DFF_P_/D``
2     4       8    +0.657      ``u_array.columns[4].cells[8].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[8].u_cell.acc[23]$_DFF_P_/D``
3     3       9    +0.761      ``u_array.columns[3].cells[9].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[3].cells[9].u_cell.acc[23]$_DFF_P_/D``
4     6       7    +0.770      ``u_array.columns[6].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[6].cells[7].u_cell.acc[23]$_DFF_P_/D``
5     5       10   +0.848      ``u_array.columns[5].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[5].cells[10].u_cell.acc[23]$_DFF_P_/D``
6     3       3    +0.848      ``u_array.columns[3].cells[3].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[3].cells[3].u_cell.acc[22]$_DFF_P_/D``
7     4       6    +0.876      ``u_array.columns[4].cells[6].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[6].u_cell.acc[23]$_DFF_P_/D``
8     3       4    +0.877      ``u_array.columns[3].cells[4].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[3].cells[4].u_cell.acc[23]$_DFF_P_/D``
9     9       6    +0.882      ``u_array.columns[9].cells[6].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[6].u_cell.acc[23]$_DFF_P_/D``
10    0       6    +0.899      ``u_array.columns[0].cells[6].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[0].cells[6].u_cell.acc[23]$_DFF_P_/D``
11    7       2    +0.901      ``u_array.columns[7].cells[2].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[7].cells[2].u_cell.acc[22]$_DFF_P_/D``
12    10      5    +0.909      ``u_array.columns[10].cells[5].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[10].cells[5].u_cell.acc[23]$_DFF_P_/D``
13    8       10   +0.910      ``u_array.columns[8].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[8].cells[10].u_cell.acc[23]$_DFF_P_/D``
14    6       8    +0.919      ``u_array.columns[6].cells[8].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[6].cells[8].u_cell.acc[23]$_DFF_P_/D``
15    0       10   +0.920      ``u_array.columns[0].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[0].cells[10].u_cell.acc[23]$_DFF_P_/D``
16    5       1    +0.921      ``u_array.columns[5].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[5].cells[1].u_cell.acc[23]$_DFF_P_/D``
17    3       1    +0.923      ``u_array.columns[3].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[3].cells[1].u_cell.acc[23]$_DFF_P_/D``
18    3       11   +0.926      ``u_array.columns[3].cells[11].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[3].cells[11].u_cell.acc[23]$_DFF_P_/D``
19    6       11   +0.926      ``u_array.columns[6].cells[11].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[6].cells[11].u_cell.acc[23]$_DFF_P_/D``
20    7       4    +0.936      ``u_array.columns[7].cells[4].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[7].cells[4].u_cell.acc[19]$_DFF_P_/D``
132   7       7    +1.414      ``u_array.columns[7].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[7].cells[7].u_cell.acc[16]$_DFF_P_/D``
====  ======  ===  ==========  ===============================================================  =========================================================

The worst slack is +0.484 ns, in column 4, row 1.
