// The kit's clock gate takes its inputs through the delayed signals of its
// timing checks, which Verilator leaves undriven, so the activity run uses
// these plain models of the two kit cells that the RTL instantiates.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg open;

    always @(*) begin
        if (!CLK)
            open = GATE | SCE;
    end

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
