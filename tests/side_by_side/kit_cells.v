// The kit's own models of these cells are built on user-defined primitives
// with timing checks, which the simulator does not take, so their functions
// are given here. The clock gate's latch is open while the clock is low.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    reg open;

    always @*
        if (!CLK)
            open = GATE | SCE;

    assign GCLK = CLK & open;

endmodule

module sg13g2_mux2_1 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule
