module tz_array_cell (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clk_gated,
    input  wire               clk_drain,
    input  wire               drain_enable,
    input  wire               test_enable,
    input  wire signed [7:0]  act_in,
    input  wire signed [7:0]  weight_in,
    input  wire               first_in,
    input  wire [23:0]        drain_in,
    output wire signed [7:0]  act_out,
    output wire signed [7:0]  weight_out,
    output wire               first_out,
    output wire [23:0]        drain_out
);

    // operand registers, on the column's gated clock. The marker is reset, so
    // that a reset in mid-pass cannot leave it set in a stopped column, where
    // it would go on loading the drain register while the drain gate is shut.
    reg signed [7:0]  act_reg;
    reg signed [7:0]  weight_reg;
    reg               first_reg;
    reg signed [23:0] acc;
    reg [23:0]        drain;

    always @(posedge clk_gated) begin
        act_reg <= act_in;
        weight_reg <= weight_in;
    end

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n)
            first_reg <= 1'b0;
        else
            first_reg <= first_in;
    end

    // single-cycle accumulate loop
    wire signed [15:0] product = act_reg * weight_reg;
    wire signed [23:0] acc_base = first_reg ? 24'sd0 : acc;

    always @(posedge clk_gated) begin
        acc <= acc_base + {{8{product[15]}}, product};
    end

    // drain chain runs west on the row's drain clock
    reg [23:0] drain_next;

    always @(*) begin
        if (first_reg)
            drain_next = acc;
        else
            drain_next = drain_in;
    end

    always @(posedge clk_drain) begin
        drain <= drain_next;
    end

`ifndef SYNTHESIS
    // stopped drain clock
    always @(posedge clk) begin
        if (!drain_enable && !test_enable && drain_next != drain)
            $error("drain changes while the drain clock is stopped");
    end
`endif

    assign act_out = act_reg;
    assign weight_out = weight_reg;
    assign first_out = first_reg;
    assign drain_out = drain;

endmodule
