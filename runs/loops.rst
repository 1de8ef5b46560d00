Accumulate loops of run r58
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r58, commit b9ccd49.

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

====  ======  ===  ==========  ===============================================================  =========================================================
rank  column  row  slack (ns)  start point                                                      end point
====  ======  ===  ==========  ===============================================================  =========================================================
1     9       9    +0.450      ``u_array.columns[9].cells[9].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[9].u_cell.acc[23]$_DFF_P_/D``
2     7       10   +0.467      ``u_array.columns[7].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[7].cells[10].u_cell.acc[20]$_DFF_P_/D``
3     8       10   +0.469      ``u_array.columns[8].cells[10].u_cell.act_reg[0]$_DFF_P_/Q``     ``u_array.columns[8].cells[10].u_cell.acc[23]$_DFF_P_/D``
4     3       0    +0.471      ``u_array.columns[3].cells[0].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[3].cells[0].u_cell.acc[22]$_DFF_P_/D``
5     3       7    +0.473      ``u_array.columns[3].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[3].cells[7].u_cell.acc[23]$_DFF_P_/D``
6     0       0    +0.475      ``u_array.columns[0].cells[0].u_cell.weight_reg[2]$_DFF_P_/Q``   ``u_array.columns[0].cells[0].u_cell.acc[22]$_DFF_P_/D``
7     5       5    +0.479      ``u_array.columns[5].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[5].cells[5].u_cell.acc[23]$_DFF_P_/D``
8     8       7    +0.480      ``u_array.columns[8].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[8].cells[7].u_cell.acc[23]$_DFF_P_/D``
9     0       11   +0.490      ``u_array.columns[0].cells[11].u_cell.weight_reg[2]$_DFF_P_/Q``  ``u_array.columns[0].cells[11].u_cell.acc[22]$_DFF_P_/D``
10    2       7    +0.496      ``u_array.columns[2].cells[7].u_cell.act_reg[0]$_DFF_P_/Q``      ``u_array.columns[2].cells[7].u_cell.acc[23]$_DFF_P_/D``
11    4       3    +0.508      ``u_array.columns[4].cells[3].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[3].u_cell.acc[23]$_DFF_P_/D``
12    7       5    +0.508      ``u_array.columns[7].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[7].cells[5].u_cell.acc[16]$_DFF_P_/D``
13    9       0    +0.508      ``u_array.columns[9].cells[0].u_cell.act_reg[1]$_DFF_P_/Q``      ``u_array.columns[9].cells[0].u_cell.acc[23]$_DFF_P_/D``
14    9       11   +0.531      ``u_array.columns[9].cells[11].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[11].u_cell.acc[17]$_DFF_P_/D``
15    4       1    +0.536      ``u_array.columns[4].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[1].u_cell.acc[20]$_DFF_P_/D``
16    0       4    +0.543      ``u_array.columns[0].cells[4].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[0].cells[4].u_cell.acc[23]$_DFF_P_/D``
17    0       7    +0.565      ``u_array.columns[0].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[0].cells[7].u_cell.acc[17]$_DFF_P_/D``
18    2       9    +0.588      ``u_array.columns[2].cells[9].u_cell.weight_reg[1]$_DFF_P_/Q``   ``u_array.columns[2].cells[9].u_cell.acc[23]$_DFF_P_/D``
19    6       5    +0.589      ``u_array.columns[6].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[6].cells[5].u_cell.acc[23]$_DFF_P_/D``
20    9       6    +0.593      ``u_array.columns[9].cells[6].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[6].u_cell.acc[23]$_DFF_P_/D``
132   2       1    +1.107      ``u_array.columns[2].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[2].cells[1].u_cell.acc[23]$_DFF_P_/D``
====  ======  ===  ==========  ===============================================================  =========================================================

The worst slack is +0.450 ns, in column 9, row 9.
