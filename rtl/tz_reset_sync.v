module tz_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    output wire rst_sync_n
);

    // both flops stay out of the scan chains, so a pattern can never assert the internal reset
    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // in scan shift the reset comes straight from the port, so shifting never resets a flop
    sg13g2_mux2_1 u_bypass (
        .A0(second_stage),
        .A1(rst_n),
        .S(scan_en),
        .X(rst_sync_n)
    );

endmodule
