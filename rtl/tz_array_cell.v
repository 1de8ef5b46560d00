module tz_array_cell (
    input  wire               clk,
    input  wire               clk_gated,
    input  wire signed [7:0]  act_in,
    input  wire signed [7:0]  weight_in,
    input  wire               first_in,
    input  wire [23:0]        drain_in,
    output wire signed [7:0]  act_out,
    output wire signed [7:0]  weight_out,
    output wire               first_out,
    output wire [23:0]        drain_out
);

    // operand registers, on the column's gated clock. The marker needs no reset,
    // since the column clock starts a cycle before the first tap of a pass and
    // the row skew has filled the marker chain with zeros by then.
    reg signed [7:0]  act_reg;
    reg signed [7:0]  weight_reg;
    reg               first_reg;
    reg signed [23:0] acc;
    reg [23:0]        drain;

    always @(posedge clk_gated) begin
        act_reg <= act_in;
        weight_reg <= weight_in;
        first_reg <= first_in;
    end

    // single-cycle accumulate loop
    wire signed [15:0] product = act_reg * weight_reg;
    wire signed [23:0] acc_base = first_reg ? 24'sd0 : acc;

    always @(posedge clk_gated) begin
        acc <= acc_base + {{8{product[15]}}, product};
    end

    // drain chain runs west on the free clock
    always @(posedge clk) begin
        if (first_reg)
            drain <= acc;
        else
            drain <= drain_in;
    end

    assign act_out = act_reg;
    assign weight_out = weight_reg;
    assign first_out = first_reg;
    assign drain_out = drain;

endmodule
