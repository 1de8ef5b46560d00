`timescale 1ns / 1ps

// The kit's registers, built from the kit's own primitives, with one change:
// while the testbench holds reset_cut_tb.cut, the data input reads unknown, so
// a register that captures at that rising edge loads X as at a setup or hold
// violation. A clear that is asserted still holds the register at zero.

module reset_cut_flop (Q, CLK, D, RESET_B);
    output Q;
    input  CLK, D, RESET_B;

    wire captured = reset_cut_tb.cut ? 1'bx : D;
    wire clear;

    not (clear, RESET_B);
    ihp_dff_r (Q, 1'b0, CLK, captured, clear, 1'b0);
endmodule

module reset_cut_gate (GCLK, CLK, ENABLE);
    output GCLK;
    input  CLK, ENABLE;

    wire captured = reset_cut_tb.cut ? 1'bx : ENABLE;
    wire clock_low;
    wire latched;

    not (clock_low, CLK);
    ihp_latch (latched, 1'b0, clock_low, captured);
    and (GCLK, CLK, latched);
endmodule

// flip-flops with reset
module reset_cut_sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
    output Q;
    input  CLK, D, RESET_B;

    reset_cut_flop u_flop (Q, CLK, D, RESET_B);
endmodule

module reset_cut_sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
    output Q;
    input  CLK, D, RESET_B;

    reset_cut_flop u_flop (Q, CLK, D, RESET_B);
endmodule

module reset_cut_sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input  CLK, D, RESET_B;

    reset_cut_flop u_flop (Q, CLK, D, RESET_B);
    not (Q_N, Q);
endmodule

module reset_cut_sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input  CLK, D, RESET_B;

    reset_cut_flop u_flop (Q, CLK, D, RESET_B);
    not (Q_N, Q);
endmodule

// scan flip-flops with reset
module reset_cut_sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   selected;

    ihp_mux2 (selected, D, SCD, SCE);
    reset_cut_flop u_flop (Q, CLK, selected, RESET_B);
endmodule

module reset_cut_sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   selected;

    ihp_mux2 (selected, D, SCD, SCE);
    reset_cut_flop u_flop (Q, CLK, selected, RESET_B);
endmodule

module reset_cut_sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   selected;

    ihp_mux2 (selected, D, SCD, SCE);
    reset_cut_flop u_flop (Q, CLK, selected, RESET_B);
    not (Q_N, Q);
endmodule

module reset_cut_sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   selected;

    ihp_mux2 (selected, D, SCD, SCE);
    reset_cut_flop u_flop (Q, CLK, selected, RESET_B);
    not (Q_N, Q);
endmodule

// clock gates, whose latch closes at the rising edge
module reset_cut_sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE, CLK, SCE;
    wire   enable;

    or (enable, GATE, SCE);
    reset_cut_gate u_gate (GCLK, CLK, enable);
endmodule

module reset_cut_sg13g2_lgcp_1 (GCLK, CLK, GATE);
    output GCLK;
    input  CLK, GATE;

    reset_cut_gate u_gate (GCLK, CLK, GATE);
endmodule
