module tz_sram #(
    parameter TRANSPORT_STAGES = 1
) (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

    // input registers at the macro
    reg        memory_enable;
    reg        write_enable;
    reg        read_enable;
    reg [7:0]  address_reg;
    reg [63:0] write_data_reg;
    reg [63:0] write_mask_reg;

    always @(posedge clk) begin
        memory_enable <= enable;
        write_enable <= enable & write;
        read_enable <= enable & ~write;
        address_reg <= address;
        write_data_reg <= write_data;
        write_mask_reg <= write_mask;
    end

    // macro, bist port tied off
    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(memory_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address_reg),
        .A_DIN(write_data_reg),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM(write_mask_reg),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // output register at the macro
    reg [63:0] output_reg;

    always @(posedge clk) begin
        output_reg <= macro_data;
    end

    // transport registers toward the reader
    wire [63:0] stage_data [0:TRANSPORT_STAGES];

    assign stage_data[0] = output_reg;

    genvar stage;
    generate
        for (stage = 1; stage <= TRANSPORT_STAGES; stage = stage + 1) begin : transport
            reg [63:0] data;

            always @(posedge clk) begin
                data <= stage_data[stage - 1];
            end

            assign stage_data[stage] = data;
        end
    endgenerate

    assign read_data = stage_data[TRANSPORT_STAGES];

endmodule
