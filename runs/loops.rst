Accumulate loops of run r66
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r66, commit 3b60747.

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
1     5       4    +0.449      ``u_array.columns[5].cells[4].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[5].cells[4].u_cell.acc[23]$_DFF_P_/D``
2     8       10   +0.484      ``u_array.columns[8].cells[10].u_cell.act_reg[0]$_DFF_P_/Q``    ``u_array.columns[8].cells[10].u_cell.acc[23]$_DFF_P_/D``
3     7       9    +0.489      ``u_array.columns[7].cells[9].u_cell.act_reg[0]$_DFF_P_/Q``     ``u_array.columns[7].cells[9].u_cell.acc[23]$_DFF_P_/D``
4     0       6    +0.518      ``u_array.columns[0].cells[6].u_cell.weight_reg[0]$_DFF_P_/Q``  ``u_array.columns[0].cells[6].u_cell.acc[23]$_DFF_P_/D``
5     9       1    +0.519      ``u_array.columns[9].cells[1].u_cell.act_reg[0]$_DFF_P_/Q``     ``u_array.columns[9].cells[1].u_cell.acc[23]$_DFF_P_/D``
6     2       9    +0.559      ``u_array.columns[2].cells[9].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[2].cells[9].u_cell.acc[23]$_DFF_P_/D``
7     4       9    +0.561      ``u_array.columns[4].cells[9].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[4].cells[9].u_cell.acc[23]$_DFF_P_/D``
8     0       0    +0.562      ``u_array.columns[0].cells[0].u_cell.weight_reg[0]$_DFF_P_/Q``  ``u_array.columns[0].cells[0].u_cell.acc[22]$_DFF_P_/D``
9     8       11   +0.571      ``u_array.columns[8].cells[11].u_cell.act_reg[0]$_DFF_P_/Q``    ``u_array.columns[8].cells[11].u_cell.acc[19]$_DFF_P_/D``
10    9       0    +0.571      ``u_array.columns[9].cells[0].u_cell.act_reg[3]$_SDFF_PP0_/Q``  ``u_array.columns[9].cells[0].u_cell.acc[23]$_DFF_P_/D``
11    0       9    +0.585      ``u_array.columns[0].cells[9].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[0].cells[9].u_cell.acc[22]$_DFF_P_/D``
12    8       7    +0.587      ``u_array.columns[8].cells[7].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[8].cells[7].u_cell.acc[23]$_DFF_P_/D``
13    9       7    +0.593      ``u_array.columns[9].cells[7].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[7].u_cell.acc[23]$_DFF_P_/D``
14    2       6    +0.601      ``u_array.columns[2].cells[6].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[2].cells[6].u_cell.acc[23]$_DFF_P_/D``
15    9       10   +0.602      ``u_array.columns[9].cells[10].u_cell.act_reg[0]$_DFF_P_/Q``    ``u_array.columns[9].cells[10].u_cell.acc[23]$_DFF_P_/D``
16    5       0    +0.603      ``u_array.columns[5].cells[0].u_cell.weight_reg[1]$_DFF_P_/Q``  ``u_array.columns[5].cells[0].u_cell.acc[23]$_DFF_P_/D``
17    0       11   +0.611      ``u_array.columns[0].cells[11].u_cell.first_reg$_DFF_PN0_/Q``   ``u_array.columns[0].cells[11].u_cell.acc[22]$_DFF_P_/D``
18    0       4    +0.612      ``u_array.columns[0].cells[4].u_cell.weight_reg[3]$_DFF_P_/Q``  ``u_array.columns[0].cells[4].u_cell.acc[23]$_DFF_P_/D``
19    8       8    +0.614      ``u_array.columns[8].cells[8].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[8].cells[8].u_cell.acc[23]$_DFF_P_/D``
20    5       11   +0.615      ``u_array.columns[5].cells[11].u_cell.act_reg[0]$_DFF_P_/Q``    ``u_array.columns[5].cells[11].u_cell.acc[23]$_DFF_P_/D``
132   5       1    +1.009      ``u_array.columns[5].cells[1].u_cell.act_reg[0]$_DFF_P_/Q``     ``u_array.columns[5].cells[1].u_cell.acc[22]$_DFF_P_/D``
====  ======  ===  ==========  ==============================================================  =========================================================

The worst slack is +0.449 ns, in column 5, row 4.
