Accumulate loops of run r74
===========================

Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout
of run r74, commit 70c1e57.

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

    set_max_delay -ignore_clock_latency -from [get_cells {u_reset_sync.second_stage$_DFF_PN0_}] -to [list [get_pins {u_act_bank0.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank0.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank0.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank1.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank1.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank1.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank2.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank2.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank2.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank3.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank3.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_act_bank3.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store0.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store0.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store0.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store1.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store1.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_tile_store1.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank0.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank0.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank0.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank1.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank1.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank1.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank2.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank2.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank2.write_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank3.memory_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank3.read_enable$_DFF_PN0_/RESET_B}] [get_pins {u_weight_bank3.write_enable$_DFF_PN0_/RESET_B}]] 2.4000
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 3.0000
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] -to [list [get_pins {u_reset_sync.first_stage$_DFF_PN0_/RESET_B}] [get_pins {u_reset_sync.second_stage$_DFF_PN0_/RESET_B}]] 1.0000
    set_false_path -hold -from [get_ports {rst_n}]

The worst 20 cells and the best, by their worst path:

====  ======  ===  ==========  ===============================================================  =========================================================
rank  column  row  slack (ns)  start point                                                      end point
====  ======  ===  ==========  ===============================================================  =========================================================
1     2       8    +0.380      ``u_array.columns[2].cells[8].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[2].cells[8].u_cell.acc[23]$_DFF_P_/D``
2     1       10   +0.402      ``u_array.columns[1].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[1].cells[10].u_cell.acc[23]$_DFF_P_/D``
3     0       8    +0.414      ``u_array.columns[0].cells[8].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[0].cells[8].u_cell.acc[19]$_DFF_P_/D``
4     5       1    +0.415      ``u_array.columns[5].cells[1].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[5].cells[1].u_cell.acc[23]$_DFF_P_/D``
5     9       10   +0.455      ``u_array.columns[9].cells[10].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[10].u_cell.acc[20]$_DFF_P_/D``
6     9       4    +0.457      ``u_array.columns[9].cells[4].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[4].u_cell.acc[20]$_DFF_P_/D``
7     5       8    +0.461      ``u_array.columns[5].cells[8].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[5].cells[8].u_cell.acc[23]$_DFF_P_/D``
8     8       4    +0.464      ``u_array.columns[8].cells[4].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[8].cells[4].u_cell.acc[22]$_DFF_P_/D``
9     6       5    +0.478      ``u_array.columns[6].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[6].cells[5].u_cell.acc[23]$_DFF_P_/D``
10    8       5    +0.493      ``u_array.columns[8].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[8].cells[5].u_cell.acc[18]$_DFF_P_/D``
11    5       3    +0.506      ``u_array.columns[5].cells[3].u_cell.act_reg[5]$_DFF_P_/Q``      ``u_array.columns[5].cells[3].u_cell.acc[23]$_DFF_P_/D``
12    8       7    +0.514      ``u_array.columns[8].cells[7].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[8].cells[7].u_cell.acc[22]$_DFF_P_/D``
13    10      6    +0.520      ``u_array.columns[10].cells[6].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[10].cells[6].u_cell.acc[23]$_DFF_P_/D``
14    9       5    +0.527      ``u_array.columns[9].cells[5].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[5].u_cell.acc[23]$_DFF_P_/D``
15    5       5    +0.538      ``u_array.columns[5].cells[5].u_cell.act_reg[0]$_DFF_P_/Q``      ``u_array.columns[5].cells[5].u_cell.acc[23]$_DFF_P_/D``
16    8       0    +0.559      ``u_array.columns[8].cells[0].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[8].cells[0].u_cell.acc[23]$_DFF_P_/D``
17    5       10   +0.591      ``u_array.columns[5].cells[10].u_cell.weight_reg[3]$_DFF_P_/Q``  ``u_array.columns[5].cells[10].u_cell.acc[23]$_DFF_P_/D``
18    9       11   +0.599      ``u_array.columns[9].cells[11].u_cell.first_reg$_DFF_PN0_/Q``    ``u_array.columns[9].cells[11].u_cell.acc[23]$_DFF_P_/D``
19    4       0    +0.605      ``u_array.columns[4].cells[0].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[4].cells[0].u_cell.acc[23]$_DFF_P_/D``
20    9       9    +0.609      ``u_array.columns[9].cells[9].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[9].cells[9].u_cell.acc[23]$_DFF_P_/D``
132   3       3    +1.166      ``u_array.columns[3].cells[3].u_cell.first_reg$_DFF_PN0_/Q``     ``u_array.columns[3].cells[3].u_cell.acc[19]$_DFF_P_/D``
====  ======  ===  ==========  ===============================================================  =========================================================

The worst slack is +0.380 ns, in column 2, row 8.
